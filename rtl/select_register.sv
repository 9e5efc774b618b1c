// Select register copy
module select_register #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] value
);

  always_ff @(posedge clock) begin
    value <= next;
  end

endmodule
