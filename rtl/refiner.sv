// Candidate loop
module refiner
  import dieppe_pkg::*;
(
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         test_mode,
  input  logic         hold,
  input  logic [3:0]   field_windows,
  input  logic [7:0]   field_rows,
  input  logic [15:0]  intra_threshold,

  input  logic [1:0]   window_full,
  input  logic [1:0]   window_parity,
  input  logic [1:0]   window_field_start,
  output logic         window_release,
  output logic         window_read_buffer,
  output logic [3:0]   window_read_enable,
  output logic [7:0]   window_read_address [4],
  input  logic [127:0] window_read_data [4],
  output logic         stripe_read_enable,
  output logic [7:0]   stripe_read_address,
  input  logic [63:0]  stripe_read_data,

  output logic         seed_read_enable,
  output logic [6:0]   seed_read_address,
  input  logic [63:0]  seed_read_data,
  input  logic [15:0]  seed_written_count,
  output logic [15:0]  seed_freed_count,

  output logic [1:0]   vector_enable,
  output logic [1:0]   vector_write,
  output logic [7:0]   vector_address [2],
  output logic [31:0]  vector_write_data [2],
  input  logic [31:0]  vector_read_data [2],

  output logic         luma_block_valid,
  input  logic         luma_block_ready,
  output logic [255:0] luma_block_data,
  output logic         luma_block_first,
  output logic         luma_block_row_end,
  output logic         vec_block_valid,
  input  logic         vec_block_ready,
  output logic [31:0]  vec_block_data,

  output logic         idle,
  output logic         block_done,
  output logic         order_error
);

  // Tag each candidate with its first and last flags and its vector
  localparam int TAG_WIDTH = 18;

  // Sequence blocks and candidates
  logic       issue_valid;
  logic [8:0] issue_vector_x;
  logic [6:0] issue_vector_y;
  logic [1:0] issue_slice;
  logic [3:0] issue_column;
  logic       issue_parity;
  logic       issue_first;
  logic       issue_last;
  logic       issue_final;
  logic       block_start;
  logic [3:0] block_column;
  logic       block_parity;
  logic       block_first;
  logic       block_row_end;
  logic       block_result;
  logic       busy;
  logic       window_held;
  logic [8:0] best_vector_x;
  logic [6:0] best_vector_y;
  logic       round_done;
  logic [1:0] mode;
  logic       intra_ready;
  logic       pending;
  logic       results_free;

  assign results_free = intra_ready & ~luma_block_valid & ~vec_block_valid;

  seeder u_seeder (
    .core_clock         (core_clock),
    .core_reset_n       (core_reset_n),
    .hold               (hold),
    .field_windows      (field_windows),
    .field_rows         (field_rows),
    .window_full        (window_full),
    .window_parity      (window_parity),
    .window_field_start (window_field_start),
    .window_release     (window_release),
    .window_read_buffer (window_read_buffer),
    .window_held        (window_held),
    .seed_read_enable   (seed_read_enable),
    .seed_read_address  (seed_read_address),
    .seed_read_data     (seed_read_data),
    .seed_written_count (seed_written_count),
    .seed_freed_count   (seed_freed_count),
    .vector_enable      (vector_enable),
    .vector_write       (vector_write),
    .vector_address     (vector_address),
    .vector_write_data  (vector_write_data),
    .vector_read_data   (vector_read_data),
    .best_vector_x      (best_vector_x),
    .best_vector_y      (best_vector_y),
    .round_done         (round_done),
    .results_free       (results_free),
    .issue_valid        (issue_valid),
    .issue_vector_x     (issue_vector_x),
    .issue_vector_y     (issue_vector_y),
    .issue_slice        (issue_slice),
    .issue_column       (issue_column),
    .issue_parity       (issue_parity),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .issue_final        (issue_final),
    .block_start        (block_start),
    .block_column       (block_column),
    .block_parity       (block_parity),
    .block_first        (block_first),
    .block_row_end      (block_row_end),
    .block_result       (block_result),
    .busy               (busy),
    .order_error        (order_error)
  );

  // Fetch the projections
  logic                 projection_valid;
  logic [1:0]           projection_slice;
  logic                 projection_parity;
  logic                 projection_final;
  logic [TAG_WIDTH-1:0] projection_tag;
  logic [7:0]           projection_previous [LANES];
  logic [7:0]           projection_next [LANES];

  window_fetch #(.TAG_WIDTH(TAG_WIDTH)) u_window_fetch (
    .core_clock          (core_clock),
    .core_reset_n        (core_reset_n),
    .test_mode           (test_mode),
    .issue_valid         (issue_valid),
    .issue_vector_x      (issue_vector_x),
    .issue_vector_y      (issue_vector_y),
    .issue_slice         (issue_slice),
    .issue_column        (issue_column),
    .issue_parity        (issue_parity),
    .issue_final         (issue_final),
    .issue_tag           ({issue_first, issue_last, issue_vector_y, issue_vector_x}),
    .window_read_enable  (window_read_enable),
    .window_read_address (window_read_address),
    .window_read_data    (window_read_data),
    .projection_valid    (projection_valid),
    .projection_slice    (projection_slice),
    .projection_parity   (projection_parity),
    .projection_final    (projection_final),
    .projection_tag      (projection_tag),
    .projection_previous (projection_previous),
    .projection_next     (projection_next)
  );

  // Sum the costs
  logic [63:0]          current_rows [5];
  logic                 cost_valid;
  logic [TAG_WIDTH-1:0] cost_tag;
  logic [13:0]          cost_bidirectional;
  logic [12:0]          cost_previous;
  logic [12:0]          cost_next;

  match_array #(.TAG_WIDTH(TAG_WIDTH)) u_match_array (
    .core_clock          (core_clock),
    .core_reset_n        (core_reset_n),
    .test_mode           (test_mode),
    .projection_valid    (projection_valid),
    .projection_slice    (projection_slice),
    .projection_parity   (projection_parity),
    .projection_final    (projection_final),
    .projection_tag      (projection_tag),
    .projection_previous (projection_previous),
    .projection_next     (projection_next),
    .current_rows        (current_rows),
    .cost_valid          (cost_valid),
    .cost_tag            (cost_tag),
    .cost_bidirectional  (cost_bidirectional),
    .cost_previous       (cost_previous),
    .cost_next           (cost_next)
  );

  // Select the best vector and mode
  select u_select (
    .core_clock         (core_clock),
    .core_reset_n       (core_reset_n),
    .cost_valid         (cost_valid),
    .cost_vector_x      (cost_tag[8:0]),
    .cost_vector_y      (cost_tag[15:9]),
    .cost_first         (cost_tag[17]),
    .cost_last          (cost_tag[16]),
    .cost_bidirectional (cost_bidirectional),
    .cost_previous      (cost_previous),
    .cost_next          (cost_next),
    .intra_threshold    (intra_threshold),
    .block_result       (block_result),
    .best_vector_x      (best_vector_x),
    .best_vector_y      (best_vector_y),
    .round_done         (round_done),
    .mode               (mode),
    .vec_block_valid    (vec_block_valid),
    .vec_block_ready    (vec_block_ready),
    .vec_block_data     (vec_block_data)
  );

  // Interpolate the missing lines
  interpolator u_interpolator (
    .core_clock          (core_clock),
    .core_reset_n        (core_reset_n),
    .test_mode           (test_mode),
    .block_start         (block_start),
    .block_column        (block_column),
    .block_parity        (block_parity),
    .block_first         (block_first),
    .block_row_end       (block_row_end),
    .block_result        (block_result),
    .mode                (mode),
    .stripe_read_enable  (stripe_read_enable),
    .stripe_read_address (stripe_read_address),
    .stripe_read_data    (stripe_read_data),
    .current_rows        (current_rows),
    .projection_valid    (projection_valid),
    .projection_slice    (projection_slice),
    .projection_parity   (projection_parity),
    .projection_final    (projection_final),
    .projection_previous (projection_previous),
    .projection_next     (projection_next),
    .intra_ready         (intra_ready),
    .pending             (pending),
    .luma_block_valid    (luma_block_valid),
    .luma_block_ready    (luma_block_ready),
    .luma_block_data     (luma_block_data),
    .luma_block_first    (luma_block_first),
    .luma_block_row_end  (luma_block_row_end),
    .block_done          (block_done)
  );

  // Report idle once no block, full window or result is held
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~busy & ~window_held & ~|window_full & ~pending & ~luma_block_valid & ~vec_block_valid;
    end
  end

endmodule
