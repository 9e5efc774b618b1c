`timescale 1ns / 1ps

// Dieppe-MCDI test-mode testbench
module dieppe_test_mode_tb;
  import dieppe_pkg::*;

  localparam real TEST_PERIOD_NS = 2.5;
  localparam real MODE_SETTLE_NS = 12.0;
  localparam real WATCHDOG_NS = 20.0e3;

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         luma_tready = 1'b0;
  logic         luma_tlast;
  logic         luma_tuser;
  logic [31:0]  vec_data;
  logic         vec_valid;
  logic         vec_ready = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dieppe dut (.*);

  string test_name = "shift_phases";
  int    error_count = 0;

  // ------------------------------------------------------------------
  // Reporting

  task automatic note(input string message);
    $display("[%10.3f ns] %s", $realtime, message);
  endtask

  function automatic void fail(input string message);
    $display("[%10.3f ns] ERROR: %s", $realtime, message);
    error_count++;
  endfunction

  task automatic finish_run();
    $display("[%10.3f ns] %s: %0d error(s)", $realtime, test_name, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

  // ------------------------------------------------------------------
  // Test clock and modes

  function automatic logic [3:0] core_outputs();
    return {win_tready, seed_tready, luma_tvalid, vec_valid};
  endfunction

  function automatic logic [33:0] register_outputs();
    return {reg_ack, reg_err, reg_rdata};
  endfunction

  // One test_clk cycle, low half first, so that inputs set between calls
  // are stable at the edge. The outputs are compared across the edge.
  task automatic pulse(output bit core_moved, output bit register_moved);
    logic [3:0]  core_before;
    logic [33:0] register_before;
    #(TEST_PERIOD_NS / 2.0);
    core_before = core_outputs();
    register_before = register_outputs();
    test_clk = 1'b1;
    #0.1;
    core_moved = core_outputs() != core_before;
    register_moved = register_outputs() != register_before;
    #(TEST_PERIOD_NS / 2.0 - 0.1);
    test_clk = 1'b0;
  endtask

  // Change modes with test_clk stopped low on both sides
  task automatic set_mode(input bit mode, input bit enable);
    #(MODE_SETTLE_NS);
    test_mode = mode;
    scan_en = enable;
    #(MODE_SETTLE_NS);
  endtask

  task automatic capture(input int count);
    bit core_moved;
    bit register_moved;
    set_mode(1'b1, 1'b0);
    repeat (count) pulse(core_moved, register_moved);
  endtask

  // Reset the core in capture, where rst_n acts on every edge
  task automatic core_reset_capture(input int count);
    rst_n = 1'b0;
    #0.01;
    assert (core_outputs() == 4'b0000)
      else fail($sformatf("core outputs %b as rst_n asserts in test mode", core_outputs()));
    capture(count);
  endtask

  // ------------------------------------------------------------------
  // Shift

  // The core enters the shift in reset, and rst_n is released ahead of
  // edge release_edge. All core registers sit on phase 0 in the RTL and the
  // register domain on phase 3, so core outputs may move only at edges
  // 1, 5, 9 and so on of the shift, and register port outputs only at edges
  // 4, 8, 12 and so on. reg_req stays at 1 for back-to-back ID reads.
  task automatic shift(input int length, input int release_edge);
    bit core_moved;
    bit register_moved;
    int phase;
    int core_moves;
    int register_moves;
    int acknowledges;
    int first_ready_edge;

    set_mode(1'b1, 1'b1);
    note($sformatf("shift of %0d edges, rst_n released before edge %0d", length, release_edge));

    core_moves = 0;
    register_moves = 0;
    acknowledges = 0;
    first_ready_edge = 0;
    for (int count = 1; count <= length; count++) begin
      if (count == release_edge) begin
        rst_n = 1'b1;
      end
      pulse(core_moved, register_moved);
      phase = (count - 1) % 4;

      // check each domain against its phase
      if (core_moved) begin
        core_moves++;
        assert (phase == 0)
          else fail($sformatf("core outputs moved to %b at shift edge %0d, phase %0d", core_outputs(), count, phase));
        if (first_ready_edge == 0 && win_tready) begin
          first_ready_edge = count;
        end
      end
      if (register_moved) begin
        register_moves++;
        assert (phase == 3)
          else fail($sformatf("register port outputs moved at shift edge %0d, phase %0d (reg_ack %b)", count, phase, reg_ack));
        if (reg_ack) begin
          acknowledges++;
          assert (!reg_err && reg_rdata == ID_VALUE)
            else fail($sformatf("ID read in shift: reg_err %b, reg_rdata %08h", reg_err, reg_rdata));
        end
      end
    end

    // expect both domains to have run
    assert (win_tready && seed_tready)
      else fail($sformatf("win_tready %b and seed_tready %b at the end of the shift, released before edge %0d",
                          win_tready, seed_tready, release_edge));
    assert (acknowledges > 0 || length < 8)
      else fail($sformatf("no ID read acknowledged in a shift of %0d edges", length));
    note($sformatf("core outputs moved %0d time(s), first at edge %0d; register outputs moved %0d time(s), %0d acknowledge(s)",
                   core_moves, first_ready_edge, register_moves, acknowledges));
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Shifts of several lengths follow one another with one to three capture
  // edges between them, so that each one must start again on phase 0.
  task automatic test_shift_phases();
    int lengths [5] = '{13, 6, 16, 9, 7};
    int releases [5] = '{3, 1, 6, 1, 5};
    int captures [5] = '{1, 2, 3, 1, 2};

    // reset both domains directly in capture
    note("capture with both resets asserted");
    capture(4);
    assert (core_outputs() == 4'b0000 && !reg_ack)
      else fail($sformatf("core outputs %b and reg_ack %b in reset", core_outputs(), reg_ack));
    reg_rst_n = 1'b1;
    reg_addr = ADDR_ID;
    reg_write = 1'b0;
    reg_req = 1'b1;
    capture(2);

    foreach (lengths[i]) begin
      shift(lengths[i], releases[i]);
      note($sformatf("%0d capture edge(s) with rst_n asserted", captures[i]));
      core_reset_capture(captures[i]);
    end
  endtask

  // ------------------------------------------------------------------
  // Main sequence

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("dieppe_test_mode_tb: test %s, test_clk %0.1f ns", test_name, TEST_PERIOD_NS));
    case (test_name)
      "shift_phases": test_shift_phases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
