// Absolute difference
module absolute_difference (
  input  logic [7:0] first,
  input  logic [7:0] second,
  output logic [7:0] distance
);

  assign distance = (first > second) ? first - second : second - first;

endmodule
