// Clocks and resets
module clock_reset (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  output logic [3:0] core_clock,
  output logic       reg_clock,
  output logic       core_reset_n,
  output logic       east_reset_n,
  output logic       reg_reset_n
);

  // Hold test_mode for the root multiplexers and the reset bypasses
  // The mode constraints hold test_mode at these cells' inputs, never at the
  // port, so that the unit clock gates' test enables stay free. A kept
  // buffer gives the held inputs a net of their own, which no buffering of
  // test_mode's tree can then share with the unit gates' test enables.
  logic held_test_mode;

  (* keep *)
  BUFx2_ASAP7_75t_R u_held_mode (
    .A (test_mode),
    .Y (held_test_mode)
  );

  // Select the root clocks
  logic core_root_clock;
  logic reg_root_clock;

  clock_mux u_core_root_mux (
    .clock0    (clk),
    .clock1    (test_clk),
    .select    (held_test_mode),
    .clock_out (core_root_clock)
  );

  clock_mux u_reg_root_mux (
    .clock0    (reg_clk),
    .clock1    (test_clk),
    .select    (held_test_mode),
    .clock_out (reg_root_clock)
  );

  // Count the shift phase
  // It has no reset. The first test_clk edge with scan_en at 0 clears it,
  // and in func mode every phase gate is open whatever it holds.
  logic       shift;
  logic [1:0] phase;

  assign shift = test_mode & scan_en;

  always_ff @(posedge test_clk) begin
    if (shift) begin
      phase <= phase + 2'd1;
    end else begin
      phase <= 2'd0;
    end
  end

  // Gate the core phases
  logic [3:0] phase_enable;

  for (genvar k = 0; k < 4; k++) begin : g_phase
    assign phase_enable[k] = ~shift | (phase == k[1:0]);

    clock_gate u_phase_gate (
      .clock       (core_root_clock),
      .enable      (phase_enable[k]),
      .test_enable (1'b0),
      .gated_clock (core_clock[k])
    );
  end

  // Gate the register domain on phase 3
  clock_gate u_reg_phase_gate (
    .clock       (reg_root_clock),
    .enable      (phase_enable[3]),
    .test_enable (1'b0),
    .gated_clock (reg_clock)
  );

  // Synchronize the resets
  reset_synchronizer u_core_reset_sync (
    .clock       (core_root_clock),
    .reset_n_in  (rst_n),
    .test_mode   (held_test_mode),
    .reset_n_out (core_reset_n)
  );

  // Synchronize the core reset again for the east outputs
  // luma_tvalid and vec_valid must drop within 330 ps of rst_n, across the
  // die from its west pin. This synchronizer drives only their two gates,
  // so it is placed at the east edge, away from the core's reset tree. It
  // may release a cycle apart from the core's, which does no harm because
  // neither valid can rise within many cycles of a release.
  reset_synchronizer u_east_reset_sync (
    .clock       (core_root_clock),
    .reset_n_in  (rst_n),
    .test_mode   (held_test_mode),
    .reset_n_out (east_reset_n)
  );

  reset_synchronizer u_reg_reset_sync (
    .clock       (reg_root_clock),
    .reset_n_in  (reg_rst_n),
    .test_mode   (held_test_mode),
    .reset_n_out (reg_reset_n)
  );

endmodule
