// Cost adder tree
module sad_tree #(
  parameter int COUNT = 16,
  parameter int WIDTH = 12
) (
  input  logic             core_clock,
  input  logic [7:0]       distance [COUNT],
  output logic [WIDTH-1:0] total
);

  localparam int GROUPS = COUNT / 4;

  logic [9:0]       group_total [GROUPS];
  logic [WIDTH-1:0] sum;

  // Add groups of four
  always_ff @(posedge core_clock) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_total[group] <= (10'(distance[4 * group]) + 10'(distance[4 * group + 1]))
                          + (10'(distance[4 * group + 2]) + 10'(distance[4 * group + 3]));
    end
  end

  // Add the groups
  always_comb begin
    sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      sum = sum + WIDTH'(group_total[group]);
    end
  end

  always_ff @(posedge core_clock) begin
    total <= sum;
  end

endmodule
