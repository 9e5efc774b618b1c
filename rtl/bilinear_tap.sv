// Bilinear tap
module bilinear_tap #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] near,
  input  logic [WIDTH-1:0] far,
  input  logic [1:0]       fraction,
  output logic [WIDTH+1:0] sum
);

  // Split (4 - g) near + g far into two terms of weight two
  logic [WIDTH+1:0] first_term;
  logic [WIDTH+1:0] second_term;

  assign first_term = fraction[1] ? {1'b0, far, 1'b0} : {1'b0, near, 1'b0};
  assign second_term = fraction[0] ? (WIDTH+2)'(near) + (WIDTH+2)'(far) : {1'b0, near, 1'b0};
  assign sum = first_term + second_term;

endmodule
