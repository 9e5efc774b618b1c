// Missing line interpolator
module interpolator
  import dieppe_pkg::*;
(
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         test_mode,

  input  logic         block_start,
  input  logic [3:0]   block_column,
  input  logic         block_parity,
  input  logic         block_first,
  input  logic         block_row_end,
  input  logic         block_result,
  input  logic [1:0]   mode,

  output logic         stripe_read_enable,
  output logic [7:0]   stripe_read_address,
  input  logic [63:0]  stripe_read_data,
  output logic [63:0]  current_rows [5],

  input  logic         projection_valid,
  input  logic [1:0]   projection_slice,
  input  logic         projection_parity,
  input  logic         projection_final,
  input  logic [7:0]   projection_previous [LANES],
  input  logic [7:0]   projection_next [LANES],

  output logic         intra_ready,
  output logic         pending,
  output logic         luma_block_valid,
  input  logic         luma_block_ready,
  output logic [255:0] luma_block_data,
  output logic         luma_block_first,
  output logic         luma_block_row_end,
  output logic         block_done
);

  localparam logic [1:0] WORD_MIDDLE = 2'd0;
  localparam logic [1:0] WORD_LEFT = 2'd1;
  localparam logic [1:0] WORD_RIGHT = 2'd2;

  // Read the middle words of rows 0 to 4 first, since the match array needs
  // them from the block's first candidate, then the words on either side.
  logic       reading;
  logic       read_active;
  logic       read_last;
  logic [2:0] read_row;
  logic [1:0] read_word;
  logic [2:0] stripe_row;
  logic [4:0] stripe_column;
  logic [1:0] access_word;
  logic       access_last;

  assign read_active = block_start | reading;
  assign read_last = (read_row == 3'd4) && (read_word == WORD_RIGHT);

  // Row u of the stripe registers is stripe row u + 1 - p_c
  assign stripe_row = read_row + {2'b0, ~block_parity};

  always_comb begin
    case (read_word)
      WORD_LEFT: stripe_column = {1'b0, block_column};
      WORD_RIGHT: stripe_column = {1'b0, block_column} + 5'd2;
      default: stripe_column = {1'b0, block_column} + 5'd1;
    endcase
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      reading <= 1'b0;
      read_row <= 3'd0;
      read_word <= WORD_MIDDLE;
      stripe_read_enable <= 1'b0;
    end else begin
      stripe_read_enable <= read_active;
      reading <= read_active & ~read_last;
      if (read_active && read_row == 3'd4) begin
        read_row <= 3'd0;
        read_word <= read_last ? WORD_MIDDLE : read_word + 2'd1;
      end else if (read_active) begin
        read_row <= read_row + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (read_active) begin
      stripe_read_address <= {stripe_row, 4'b0} + {4'b0, stripe_row, 1'b0} + {3'b0, stripe_column};
      access_word <= read_word;
      access_last <= read_last;
    end
  end

  // Take each word in the cycle after its read
  logic capture_middle;
  logic capture_left;
  logic capture_right;
  logic capture_last;
  logic stripe_loaded;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      capture_middle <= 1'b0;
      capture_left <= 1'b0;
      capture_right <= 1'b0;
      capture_last <= 1'b0;
      stripe_loaded <= 1'b0;
    end else begin
      capture_middle <= stripe_read_enable && access_word == WORD_MIDDLE;
      capture_left <= stripe_read_enable && access_word == WORD_LEFT;
      capture_right <= stripe_read_enable && access_word == WORD_RIGHT;
      capture_last <= stripe_read_enable && access_last;
      if (block_start) begin
        stripe_loaded <= 1'b0;
      end else if (capture_last) begin
        stripe_loaded <= 1'b1;
      end
    end
  end

  // Shift the words into the stripe registers
  logic [63:0] middle_rows [5];
  logic [7:0]  left_pixels [5];
  logic [7:0]  right_pixels [5];
  logic        middle_clock;
  logic        left_clock;
  logic        right_clock;

  clock_gate u_middle_gate (
    .clock       (core_clock),
    .enable      (capture_middle),
    .test_enable (test_mode),
    .gated_clock (middle_clock)
  );

  clock_gate u_left_gate (
    .clock       (core_clock),
    .enable      (capture_left),
    .test_enable (test_mode),
    .gated_clock (left_clock)
  );

  clock_gate u_right_gate (
    .clock       (core_clock),
    .enable      (capture_right),
    .test_enable (test_mode),
    .gated_clock (right_clock)
  );

  always_ff @(posedge middle_clock) begin
    for (int row = 0; row < 4; row++) begin
      middle_rows[row] <= middle_rows[row + 1];
    end
    middle_rows[4] <= stripe_read_data;
  end

  always_ff @(posedge left_clock) begin
    for (int row = 0; row < 4; row++) begin
      left_pixels[row] <= left_pixels[row + 1];
    end
    left_pixels[4] <= stripe_read_data[63:56];
  end

  always_ff @(posedge right_clock) begin
    for (int row = 0; row < 4; row++) begin
      right_pixels[row] <= right_pixels[row + 1];
    end
    right_pixels[4] <= stripe_read_data[7:0];
  end

  for (genvar row = 0; row < 5; row++) begin : g_current
    assign current_rows[row] = middle_rows[row];
  end

  // Edge-directed average of missing row m between stripe rows m and m+1,
  // registered first to keep the row multiplexers off the comparisons.
  // Index 0 is pixel 8k+7 and index 9 is pixel 8k+16.
  logic [2:0]  intra_count;
  logic        intra_load;
  logic        intra_shift;
  logic        intra_last;
  logic [7:0]  upper [10];
  logic [7:0]  lower [10];
  logic [63:0] intra_row;

  assign intra_load = stripe_loaded & (intra_count != 3'd4) & ~pending & ~luma_block_valid;

  always_ff @(posedge core_clock) begin
    if (intra_load) begin
      upper[0] <= left_pixels[intra_count];
      lower[0] <= left_pixels[intra_count + 3'd1];
      for (int pixel = 0; pixel < 8; pixel++) begin
        upper[pixel + 1] <= middle_rows[intra_count][8 * pixel +: 8];
        lower[pixel + 1] <= middle_rows[intra_count + 3'd1][8 * pixel +: 8];
      end
      upper[9] <= right_pixels[intra_count];
      lower[9] <= right_pixels[intra_count + 3'd1];
    end
  end

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_intra
    logic [7:0] distance_minus;
    logic [7:0] distance_zero;
    logic [7:0] distance_plus;
    logic [7:0] average_minus;
    logic [7:0] average_zero;
    logic [7:0] average_plus;

    absolute_difference u_minus (
      .first    (upper[pixel]),
      .second   (lower[pixel + 2]),
      .distance (distance_minus)
    );

    absolute_difference u_zero (
      .first    (upper[pixel + 1]),
      .second   (lower[pixel + 1]),
      .distance (distance_zero)
    );

    absolute_difference u_plus (
      .first    (upper[pixel + 2]),
      .second   (lower[pixel]),
      .distance (distance_plus)
    );

    assign average_minus = 8'((9'(upper[pixel]) + 9'(lower[pixel + 2]) + 9'd1) >> 1);
    assign average_zero = 8'((9'(upper[pixel + 1]) + 9'(lower[pixel + 1]) + 9'd1) >> 1);
    assign average_plus = 8'((9'(upper[pixel + 2]) + 9'(lower[pixel]) + 9'd1) >> 1);

    // Direction 0 wins any tie, and -1 wins a tie against +1
    always_comb begin
      if (distance_zero <= distance_minus && distance_zero <= distance_plus) begin
        intra_row[8 * pixel +: 8] = average_zero;
      end else if (distance_minus <= distance_plus) begin
        intra_row[8 * pixel +: 8] = average_minus;
      end else begin
        intra_row[8 * pixel +: 8] = average_plus;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      intra_count <= 3'd0;
      intra_shift <= 1'b0;
      intra_last <= 1'b0;
      intra_ready <= 1'b0;
    end else begin
      intra_shift <= intra_load;
      intra_last <= intra_load && intra_count == 3'd3;
      if (block_start) begin
        intra_count <= 3'd0;
      end else if (intra_load) begin
        intra_count <= intra_count + 3'd1;
      end
      if (block_start) begin
        intra_ready <= 1'b0;
      end else if (intra_last) begin
        intra_ready <= 1'b1;
      end
    end
  end

  // Form the missing rows in the chosen mode
  logic        accept;
  logic [1:0]  chosen_mode;
  logic [63:0] result_row;
  logic [63:0] luma_rows [4];

  assign accept = projection_valid & projection_final;

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_result
    logic [7:0] previous_sample;
    logic [7:0] next_sample;
    logic [7:0] average;

    // Missing row j = 2c + p_o is the slice's second row when p_c is 0
    assign previous_sample = projection_parity ? projection_previous[pixel] : projection_previous[pixel + 8];
    assign next_sample = projection_parity ? projection_next[pixel] : projection_next[pixel + 8];
    assign average = 8'((9'(previous_sample) + 9'(next_sample) + 9'd1) >> 1);

    always_comb begin
      case (chosen_mode)
        2'd0: result_row[8 * pixel +: 8] = average;
        2'd1: result_row[8 * pixel +: 8] = previous_sample;
        2'd2: result_row[8 * pixel +: 8] = next_sample;
        default: result_row[8 * pixel +: 8] = luma_rows[0][8 * pixel +: 8];
      endcase
    end
  end

  // Luma rows hold the intra rows until the fifth slot replaces them one
  // by one, and then the block's result until it is taken
  logic luma_clock;

  clock_gate u_luma_gate (
    .clock       (core_clock),
    .enable      (intra_shift | accept),
    .test_enable (test_mode),
    .gated_clock (luma_clock)
  );

  always_ff @(posedge luma_clock) begin
    for (int row = 0; row < 3; row++) begin
      luma_rows[row] <= luma_rows[row + 1];
    end
    luma_rows[3] <= accept ? result_row : intra_row;
  end

  assign luma_block_data = {luma_rows[3], luma_rows[2], luma_rows[1], luma_rows[0]};

  always_ff @(posedge core_clock) begin
    if (block_result) begin
      chosen_mode <= mode;
      luma_block_first <= block_first;
      luma_block_row_end <= block_row_end;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      pending <= 1'b0;
      luma_block_valid <= 1'b0;
      block_done <= 1'b0;
    end else begin
      block_done <= accept && projection_slice == 2'd3;
      if (block_result) begin
        pending <= 1'b1;
      end else if (accept && projection_slice == 2'd3) begin
        pending <= 1'b0;
      end
      if (accept && projection_slice == 2'd3) begin
        luma_block_valid <= 1'b1;
      end else if (luma_block_ready) begin
        luma_block_valid <= 1'b0;
      end
    end
  end

endmodule
