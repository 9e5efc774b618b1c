// Ready select
module ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             ready,
  input  logic [WIDTH-1:0] taken,
  input  logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] next
);

  // Keep the ready input a single select level in front of every register.
  // Flat synthesis folds it into the next-state logic otherwise, and then
  // its short and long branches share the hold delay that the port needs.
  logic ready_n;

  (* keep *)
  INVx1_ASAP7_75t_R u_invert (
    .A (ready),
    .Y (ready_n)
  );

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    (* keep *)
    AO22x1_ASAP7_75t_R u_select (
      .A1 (ready),
      .A2 (taken[index]),
      .B1 (ready_n),
      .B2 (held[index]),
      .Y  (next[index])
    );
  end

endmodule
