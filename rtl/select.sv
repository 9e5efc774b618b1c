// Candidate selection
module select (
  input  logic        core_clock,
  input  logic        core_reset_n,

  input  logic        cost_valid,
  input  logic [8:0]  cost_vector_x,
  input  logic [6:0]  cost_vector_y,
  input  logic        cost_first,
  input  logic        cost_last,
  input  logic [13:0] cost_bidirectional,
  input  logic [12:0] cost_previous,
  input  logic [12:0] cost_next,

  input  logic [15:0] intra_threshold,
  input  logic        block_result,

  output logic [8:0]  best_vector_x,
  output logic [6:0]  best_vector_y,
  output logic        round_done,
  output logic [1:0]  mode,

  output logic        vec_block_valid,
  input  logic        vec_block_ready,
  output logic [31:0] vec_block_data
);

  // Keep the best candidate until a strictly lower SAD_b
  logic [13:0] best_bidirectional;
  logic [12:0] best_previous;
  logic [12:0] best_next;

  always_ff @(posedge core_clock) begin
    if (cost_valid && (cost_first || cost_bidirectional < best_bidirectional)) begin
      best_vector_x <= cost_vector_x;
      best_vector_y <= cost_vector_y;
      best_bidirectional <= cost_bidirectional;
      best_previous <= cost_previous;
      best_next <= cost_next;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      round_done <= 1'b0;
    end else begin
      round_done <= cost_valid & cost_last;
    end
  end

  // Choose the interpolation mode
  logic [15:0] bidirectional;
  logic [15:0] previous_only;
  logic [15:0] next_only;
  logic [15:0] one_sided;

  assign bidirectional = {2'b0, best_bidirectional};
  assign previous_only = {2'b0, best_previous, 1'b0};
  assign next_only = {2'b0, best_next, 1'b0};
  assign one_sided = (previous_only <= next_only) ? previous_only : next_only;

  always_comb begin
    if (bidirectional <= intra_threshold && bidirectional <= previous_only && bidirectional <= next_only) begin
      mode = 2'd0;
    end else if (one_sided <= intra_threshold) begin
      mode = (previous_only <= next_only) ? 2'd1 : 2'd2;
    end else begin
      mode = 2'd3;
    end
  end

  // Hold the vector word
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      vec_block_valid <= 1'b0;
    end else if (block_result) begin
      vec_block_valid <= 1'b1;
    end else if (vec_block_ready) begin
      vec_block_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clock) begin
    if (block_result) begin
      vec_block_data <= {best_bidirectional[13:4], mode, best_vector_y[6], best_vector_y, {3{best_vector_x[8]}}, best_vector_x};
    end
  end

endmodule
