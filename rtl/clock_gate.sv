// Clock gate wrapper
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Keep the cell through flattening. The phase gates 1 to 3 have no load
  // until the scan step moves registers onto them after placement, and a
  // keep on the wrapper instance is lost when Yosys flattens.
  (* keep *)
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
