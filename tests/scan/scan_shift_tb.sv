// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 8192;

  logic        test_clk;
  logic        test_mode;
  logic        scan_en;
  logic        rst_n;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  dieppe dut (
    .clk         (1'b0),
    .rst_n       (rst_n),
    .win_tdata   (128'd0),
    .win_tvalid  (1'b0),
    .win_tready  (),
    .win_tlast   (1'b0),
    .win_tuser   (1'b0),
    .seed_tdata  (64'd0),
    .seed_tvalid (1'b0),
    .seed_tready (),
    .seed_tlast  (1'b0),
    .seed_tuser  (1'b0),
    .luma_tdata  (),
    .luma_tvalid (),
    .luma_tready (1'b0),
    .luma_tlast  (),
    .luma_tuser  (),
    .vec_data    (),
    .vec_valid   (),
    .vec_ready   (1'b0),
    .reg_clk     (1'b0),
    .reg_rst_n   (rst_n),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_err     (),
    .reg_rdata   (),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int chain_phase [CHAINS];
  int chain_length [CHAINS];
  int chain_inversion [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int phase_errors [CHAINS];
  int changes [CHAINS];
  int last_edge;
  bit monitoring;

  // Flag any scan_out change after an edge of another phase
  // Cells have no delay here, so a change belongs to the edge of its own
  // time step, and last_edge is set before test_clk rises.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_monitor
    always @(scan_out[chain]) begin
      if (monitoring) begin
        changes[chain]++;
      end
      if (monitoring && (last_edge < 0 || last_edge % 4 != chain_phase[chain])) begin
        phase_errors[chain]++;
        if (phase_errors[chain] <= 3) begin
          $display("scan shift: chain %0d changed after edge %0d of phase %0d", chain, last_edge, last_edge % 4);
        end
      end
    end
  end

  string chain_file;
  int file;
  int fields;
  int listed_chain;
  int listed_phase;
  int listed_length;
  int listed_inversion;
  int edge_phase;
  int bits;
  int seed;
  int longest;
  int edges;
  int step;
  int index;
  int failures;
  bit expected;

  initial begin
    test_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    scan_in = '0;
    last_edge = -1;
    monitoring = 1'b0;

    // Read the chain table
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", chain_file);
    end
    for (int entry = 0; entry < CHAINS; entry++) begin
      fields = $fscanf(file, "%d %d %d %d\n", listed_chain, listed_phase, listed_length, listed_inversion);
      if (fields != 4 || listed_chain != entry) begin
        $fatal(1, "scan shift: bad line %0d in %s", entry, chain_file);
      end
      if (listed_phase != entry % 4) begin
        $fatal(1, "scan shift: chain %0d is listed on phase %0d, not %0d", entry, listed_phase, entry % 4);
      end
      chain_phase[entry] = listed_phase;
      chain_length[entry] = listed_length;
      chain_inversion[entry] = listed_inversion;
    end
    $fclose(file);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (chain_length[c] > longest) ? chain_length[c] : longest;
    end
    if (!$value$plusargs("bits=%d", bits)) begin
      bits = longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (longest + bits >= MAX_BITS) begin
      $fatal(1, "scan shift: %0d bits exceed the bench's %0d", longest + bits, MAX_BITS);
    end

    // Draw the pattern
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k <= longest + bits; k++) begin
        pattern[c][k] = $random(seed);
      end
    end
    edges = 4 * (longest + bits);
    $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits, %0d test_clk edges", CHAINS, longest, bits, edges);

    // Clear the phase counter and reset the registers with one capture pulse
    #20;
    test_clk = 1'b1;
    #1.25;
    test_clk = 1'b0;

    // Enter shift mode with the clock stopped
    #20;
    scan_en = 1'b1;
    rst_n = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_phase[c] == 0) begin
        scan_in[c] = pattern[c][0];
      end
    end
    #20;

    // Shift, one phase per test_clk edge
    // Bit k of a chain enters at its own k-th edge and, after exactly its
    // length of own edges, leaves at scan_out with the chain's inversion.
    monitoring = 1'b1;
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      last_edge = edge_count;
      test_clk = 1'b1;
      #1.25;
      test_clk = 1'b0;

      edge_phase = edge_count % 4;
      step = edge_count / 4;
      for (int c = 0; c < CHAINS; c++) begin
        index = step - (chain_length[c] - 1);
        if (chain_phase[c] == edge_phase && index >= 0 && index < bits) begin
          expected = pattern[c][index] ^ chain_inversion[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 3) begin
              $display("scan shift: chain %0d bit %0d out %b, expected %b", c, index, scan_out[c], expected);
            end
          end
        end
      end

      for (int c = 0; c < CHAINS; c++) begin
        if (chain_phase[c] == (edge_count + 1) % 4) begin
          scan_in[c] = pattern[c][(edge_count + 1) / 4];
        end
      end
      if ((edge_count + 1) % ((edges + 9) / 10) == 0) begin
        $display("scan shift: %0d of %0d edges", edge_count + 1, edges);
        $fflush();
      end
      #1.25;
    end
    monitoring = 1'b0;

    // Report each chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan shift: chain %2d phase %0d length %4d inversion %0d checked %4d changes %4d mismatches %0d phase errors %0d",
               c, chain_phase[c], chain_length[c], chain_inversion[c], checked[c], changes[c], mismatches[c], phase_errors[c]);
      if (mismatches[c] != 0 || phase_errors[c] != 0 || checked[c] != bits || changes[c] == 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan shift: PASS, %0d chains reproduce %0d bits each on their own phase", CHAINS, bits);
      $finish;
    end
    $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $fatal(1);
  end

endmodule
