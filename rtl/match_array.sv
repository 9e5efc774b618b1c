// Match array
module match_array
  import dieppe_pkg::*;
#(
  parameter int TAG_WIDTH = 18
) (
  input  logic                 core_clock,
  input  logic                 core_reset_n,
  input  logic                 test_mode,

  input  logic                 projection_valid,
  input  logic [1:0]           projection_slice,
  input  logic                 projection_parity,
  input  logic                 projection_final,
  input  logic [TAG_WIDTH-1:0] projection_tag,
  input  logic [7:0]           projection_previous [LANES],
  input  logic [7:0]           projection_next [LANES],
  input  logic [63:0]          current_rows [5],

  output logic                 cost_valid,
  output logic [TAG_WIDTH-1:0] cost_tag,
  output logic [13:0]          cost_bidirectional,
  output logic [12:0]          cost_previous,
  output logic [12:0]          cost_next
);

  // Leave the fifth slot to the interpolator
  logic accept;

  assign accept = projection_valid & ~projection_final;

  // Pick the slice's current line, stripe register row c + p_c
  logic [2:0]  current_index;
  logic [63:0] current;

  assign current_index = {1'b0, projection_slice} + {2'b0, projection_parity};
  assign current = current_rows[current_index];

  // Take absolute differences
  logic [7:0] bidirectional_difference [LANES];
  logic [7:0] previous_difference [8];
  logic [7:0] next_difference [8];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bidirectional
    absolute_difference u_difference (
      .first    (projection_previous[lane]),
      .second   (projection_next[lane]),
      .distance (bidirectional_difference[lane])
    );
  end

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_one_sided
    logic [7:0] previous_sample;
    logic [7:0] next_sample;

    assign previous_sample = projection_parity ? projection_previous[pixel + 8] : projection_previous[pixel];
    assign next_sample = projection_parity ? projection_next[pixel + 8] : projection_next[pixel];

    absolute_difference u_previous (
      .first    (previous_sample),
      .second   (current[8 * pixel +: 8]),
      .distance (previous_difference[pixel])
    );

    absolute_difference u_next (
      .first    (next_sample),
      .second   (current[8 * pixel +: 8]),
      .distance (next_difference[pixel])
    );
  end

  // Register the differences
  logic                 distance_valid;
  logic [1:0]           distance_slice;
  logic [TAG_WIDTH-1:0] distance_tag;
  logic [7:0]           distance_bidirectional [LANES];
  logic [7:0]           distance_previous [8];
  logic [7:0]           distance_next [8];
  logic                 distance_clock;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= accept;
    end
  end

  always_ff @(posedge core_clock) begin
    distance_slice <= projection_slice;
    distance_tag <= projection_tag;
  end

  clock_gate u_distance_gate (
    .clock       (core_clock),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clock (distance_clock)
  );

  always_ff @(posedge distance_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      distance_bidirectional[lane] <= bidirectional_difference[lane];
    end
    for (int pixel = 0; pixel < 8; pixel++) begin
      distance_previous[pixel] <= previous_difference[pixel];
      distance_next[pixel] <= next_difference[pixel];
    end
  end

  // Sum each slice in two stages
  logic [11:0] slice_bidirectional;
  logic [10:0] slice_previous;
  logic [10:0] slice_next;

  sad_tree #(.COUNT(LANES), .WIDTH(12)) u_bidirectional_tree (
    .core_clock (core_clock),
    .distance   (distance_bidirectional),
    .total      (slice_bidirectional)
  );

  sad_tree #(.COUNT(8), .WIDTH(11)) u_previous_tree (
    .core_clock (core_clock),
    .distance   (distance_previous),
    .total      (slice_previous)
  );

  sad_tree #(.COUNT(8), .WIDTH(11)) u_next_tree (
    .core_clock (core_clock),
    .distance   (distance_next),
    .total      (slice_next)
  );

  logic                 group_valid;
  logic [1:0]           group_slice;
  logic [TAG_WIDTH-1:0] group_tag;
  logic                 sum_valid;
  logic [1:0]           sum_slice;
  logic [TAG_WIDTH-1:0] sum_tag;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      group_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      group_valid <= distance_valid;
      sum_valid <= group_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    group_slice <= distance_slice;
    group_tag <= distance_tag;
    sum_slice <= group_slice;
    sum_tag <= group_tag;
  end

  // Accumulate the four slices of a candidate
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= sum_valid & (sum_slice == 2'd3);
    end
  end

  always_ff @(posedge core_clock) begin
    if (sum_valid) begin
      cost_tag <= sum_tag;
      if (sum_slice == 2'd0) begin
        cost_bidirectional <= 14'(slice_bidirectional);
        cost_previous <= 13'(slice_previous);
        cost_next <= 13'(slice_next);
      end else begin
        cost_bidirectional <= cost_bidirectional + 14'(slice_bidirectional);
        cost_previous <= cost_previous + 13'(slice_previous);
        cost_next <= cost_next + 13'(slice_next);
      end
    end
  end

endmodule
