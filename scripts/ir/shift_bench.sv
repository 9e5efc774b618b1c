// Shift activity bench
`timescale 1ns / 1ps

module shift_bench;

  logic         clk;
  logic         rst_n;
  logic [127:0] win_tdata;
  logic         win_tvalid;
  logic         win_tready;
  logic         win_tlast;
  logic         win_tuser;
  logic [63:0]  seed_tdata;
  logic         seed_tvalid;
  logic         seed_tready;
  logic         seed_tlast;
  logic         seed_tuser;
  logic [127:0] luma_tdata;
  logic         luma_tvalid;
  logic         luma_tready;
  logic         luma_tlast;
  logic         luma_tuser;
  logic [31:0]  vec_data;
  logic         vec_valid;
  logic         vec_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dieppe dut (.*);

  // Hold the functional ports in shift mode
  // Only test_clk runs. The resets stay released, because the bypassed
  // synchronizers would pass them straight to the registers.
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    win_tdata = '0;
    win_tvalid = 1'b0;
    win_tlast = 1'b0;
    win_tuser = 1'b0;
    seed_tdata = '0;
    seed_tvalid = 1'b0;
    seed_tlast = 1'b0;
    seed_tuser = 1'b0;
    luma_tready = 1'b0;
    vec_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    test_clk = 1'b0;
  end

  // Run test_clk at 400 MHz
  always #1.25 test_clk = ~test_clk;

  // Drive random fill between rising edges
  always @(negedge test_clk) begin
    scan_in <= 16'($urandom);
  end

  // Fill every chain, then record the window
  // Every register starts at 0, and the inverting chains would toggle that
  // pattern at each shift. No chain holds more than all the scan flops, so
  // that many shifts replace it with random bits.
  int          warmup;
  int          cycles;
  int          seed;
  string       vcd;
  logic [15:0] last_out;
  logic [15:0] changed;

  initial begin
    if (!$value$plusargs("warmup=%d", warmup)) warmup = 16000;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 800;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("vcd=%s", vcd)) vcd = "shift.vcd";
    void'($urandom(seed));
    $timeformat(-9, 0, " ns", 0);
    $display("shift_bench: filling the chains for %0d test_clk cycles, seed %0d", warmup, seed);
    repeat (warmup) @(negedge test_clk);

    // Record the whole design over the window
    $dumpfile(vcd);
    $dumpvars(0, dut);
    $display("shift_bench: recording %0d test_clk cycles (%0d shifts a chain) from %0t into %s", cycles, cycles / 4, $time, vcd);
    last_out = scan_out;
    changed = '0;
    repeat (cycles) begin
      @(negedge test_clk);
      changed = changed | (scan_out ^ last_out);
      last_out = scan_out;
    end
    $dumpflush;

    // Check that every chain shifted in the window
    if (changed != 16'hffff) begin
      $fatal(1, "shift_bench: FAIL, scan_out bits %b held still in the window", ~changed);
    end
    $display("shift_bench: every scan_out changed; done at %0t", $time);
    $finish;
  end

endmodule
