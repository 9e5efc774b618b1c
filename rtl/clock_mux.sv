// Clock multiplexer wrapper
module clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock_out
);

  // Keep the mux output as a named net, so each tree root can be found by
  // query after flattening.
  (* keep *) logic mux_out;

  assign mux_out = select ? clock1 : clock0;
  assign clock_out = mux_out;

endmodule
