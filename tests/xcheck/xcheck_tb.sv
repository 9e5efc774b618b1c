`timescale 1ns / 1ps

// Dieppe-MCDI four-state check of the control outputs
module xcheck_tb;
  import dieppe_pkg::*;

  localparam real PERIOD_NS = 0.943;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int  CHECK_CYCLES = 4000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [127:0] win_tdata = '0;
  logic         win_tvalid = 1'b0;
  logic         win_tready;
  logic         win_tlast = 1'b0;
  logic         win_tuser = 1'b0;
  logic [63:0]  seed_tdata = '0;
  logic         seed_tvalid = 1'b0;
  logic         seed_tready;
  logic         seed_tlast = 1'b0;
  logic         seed_tuser = 1'b0;
  logic [127:0] luma_tdata;
  logic         luma_tvalid;
  logic         luma_tready = 1'b1;
  logic         luma_tlast;
  logic         luma_tuser;
  logic [31:0]  vec_data;
  logic         vec_valid;
  logic         vec_ready = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dieppe dut (.*);

  logic [129:0] window_beats [LOAD_BEATS];
  logic [65:0]  seed_beats [8];
  bit           checking = 1'b0;
  int           unknown_count = 0;
  int           window_sent = 0;
  int           seed_sent = 0;
  int           luma_seen = 0;
  int           vector_seen = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  task automatic report_unknown(input string name);
    if (unknown_count < 10) begin
      $display("[%10.3f ns] X on %s", $realtime, name);
    end
    unknown_count++;
  endtask

  // check every control output at each edge, and data where it is valid
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(win_tready)) report_unknown("win_tready");
      if ($isunknown(seed_tready)) report_unknown("seed_tready");
      if ($isunknown(luma_tvalid)) report_unknown("luma_tvalid");
      if ($isunknown(luma_tlast)) report_unknown("luma_tlast");
      if ($isunknown(luma_tuser)) report_unknown("luma_tuser");
      if ($isunknown(vec_valid)) report_unknown("vec_valid");
      if ($isunknown(scan_out)) report_unknown("scan_out");
      if (luma_tvalid === 1'b1 && $isunknown(luma_tdata)) report_unknown("luma_tdata with luma_tvalid");
      if (vec_valid === 1'b1 && $isunknown(vec_data)) report_unknown("vec_data with vec_valid");
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) report_unknown("reg_ack");
      if ($isunknown(reg_err)) report_unknown("reg_err");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report_unknown("reg_rdata with reg_ack");
    end
  end

  // count the transfers, so that the run shows traffic went through
  always @(posedge clk) begin
    if (win_tvalid && win_tready === 1'b1) window_sent <= window_sent + 1;
    if (seed_tvalid && seed_tready === 1'b1) seed_sent <= seed_sent + 1;
    if (luma_tvalid === 1'b1 && luma_tready) luma_seen <= luma_seen + 1;
    if (vec_valid === 1'b1 && vec_ready) vector_seen <= vector_seen + 1;
  end

  // one register access, held until reg_ack
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    #0.2;
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  // send the small case's window load and seeds, one beat a cycle
  task automatic send_case();
    int window_index;
    int seed_index;
    int cycles;
    window_index = 0;
    seed_index = 0;
    cycles = 0;
    while ((window_index < LOAD_BEATS || seed_index < 8) && cycles < 2 * LOAD_BEATS) begin
      cycles++;
      @(posedge clk);
      if (win_tvalid && win_tready === 1'b1) window_index++;
      if (seed_tvalid && seed_tready === 1'b1) seed_index++;
      #0.05;
      win_tvalid = window_index < LOAD_BEATS;
      if (window_index < LOAD_BEATS) {win_tuser, win_tlast, win_tdata} = window_beats[window_index];
      seed_tvalid = seed_index < 8;
      if (seed_index < 8) {seed_tuser, seed_tlast, seed_tdata} = seed_beats[seed_index];
    end
    win_tvalid = 1'b0;
    seed_tvalid = 1'b0;
  endtask

  initial begin
    $readmemh("tests/cases/small/win.hex", window_beats);
    $readmemh("tests/cases/small/seed.hex", seed_beats);

    // assert each reset unless a plusarg leaves it out
    #0.2;
    if (!$test$plusargs("no_core_reset")) rst_n = 1'b0;
    if (!$test$plusargs("no_reg_reset")) reg_rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    $display("[%10.3f ns] resets released, checking from here", $realtime);
    checking = 1'b1;

    // set up the small case, then let it run
    register_access(1'b0, ADDR_ID, '0);
    register_access(1'b1, ADDR_FIELD_SIZE, 32'h0000_0101);
    register_access(1'b1, ADDR_INTRA_THRESHOLD, 32'd768);
    register_access(1'b0, ADDR_STATUS, '0);
    $display("[%10.3f ns] registers set, sending the small case", $realtime);
    send_case();
    repeat (CHECK_CYCLES) @(posedge clk);
    register_access(1'b0, ADDR_BLOCK_COUNT, '0);
    $display("[%10.3f ns] %0d window beats and %0d seeds sent, %0d luma beats and %0d vector words out, BLOCK_COUNT %h",
             $realtime, window_sent, seed_sent, luma_seen, vector_seen, reg_rdata);

    if (unknown_count == 0 && luma_seen == 32 && vector_seen == 16) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control values, %0d of 32 luma beats, %0d of 16 vector words",
               unknown_count, luma_seen, vector_seen);
    end
    $finish;
  end

endmodule
