// Block sequencer and candidate source
module seeder
  import dieppe_pkg::*;
(
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        hold,
  input  logic [3:0]  field_windows,
  input  logic [7:0]  field_rows,

  input  logic [1:0]  window_full,
  input  logic [1:0]  window_parity,
  input  logic [1:0]  window_field_start,
  output logic        window_release,
  output logic        window_read_buffer,
  output logic        window_held,

  output logic        seed_read_enable,
  output logic [6:0]  seed_read_address,
  input  logic [63:0] seed_read_data,
  input  logic [15:0] seed_written_count,
  output logic [15:0] seed_freed_count,

  output logic [1:0]  vector_enable,
  output logic [1:0]  vector_write,
  output logic [7:0]  vector_address [2],
  output logic [31:0] vector_write_data [2],
  input  logic [31:0] vector_read_data [2],

  input  logic [8:0]  best_vector_x,
  input  logic [6:0]  best_vector_y,
  input  logic        round_done,
  input  logic        results_free,

  output logic        issue_valid,
  output logic [8:0]  issue_vector_x,
  output logic [6:0]  issue_vector_y,
  output logic [1:0]  issue_slice,
  output logic [3:0]  issue_column,
  output logic        issue_parity,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_final,

  output logic        block_start,
  output logic [3:0]  block_column,
  output logic        block_parity,
  output logic        block_first,
  output logic        block_row_end,
  output logic        block_result,
  output logic        busy,
  output logic        order_error
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_ISSUE = 2'd1;
  localparam logic [1:0] PHASE_WAIT = 2'd2;
  localparam logic [1:0] PHASE_RESULT = 2'd3;

  localparam logic [1:0] ROUND_SEEDS = 2'd0;
  localparam logic [1:0] ROUND_COARSE = 2'd1;
  localparam logic [1:0] ROUND_FINE = 2'd2;
  localparam logic [1:0] ROUND_FINAL = 2'd3;

  localparam logic [1:0] PREFETCH_FETCH = 2'd0;
  localparam logic [1:0] PREFETCH_READY = 2'd1;
  localparam logic [1:0] PREFETCH_USED = 2'd2;

  localparam logic signed [16:0] LIMIT_X = 17'(VX_LIMIT);
  localparam logic signed [16:0] LIMIT_Y = 17'(VY_LIMIT);

  function automatic logic [8:0] clamp_x(input logic signed [16:0] value);
    if (value > LIMIT_X) begin
      return LIMIT_X[8:0];
    end else if (value < -LIMIT_X) begin
      return 9'(-LIMIT_X);
    end
    return value[8:0];
  endfunction

  function automatic logic [6:0] clamp_y(input logic signed [16:0] value);
    if (value > LIMIT_Y) begin
      return LIMIT_Y[6:0];
    end else if (value < -LIMIT_Y) begin
      return 7'(-LIMIT_Y);
    end
    return value[6:0];
  endfunction

  // Track the block position
  logic [3:0]  active_windows;
  logic [7:0]  active_rows;
  logic [7:0]  block_x;
  logic [7:0]  block_y;
  logic [15:0] block_seed_base;
  logic        last_column;
  logic        last_row;

  assign last_column = (block_x[7:4] == active_windows - 4'd1) && (block_x[3:0] == 4'hF);
  assign last_row = (block_y == active_rows - 8'd1);
  assign block_column = block_x[3:0];
  assign block_first = (block_x == 8'd0) && (block_y == 8'd0);
  assign block_row_end = last_column;

  // Advance in raster order, 8W seeds for each macroblock row
  logic [7:0]  next_x;
  logic [7:0]  next_y;
  logic [15:0] next_seed_base;
  logic [15:0] next_seed;
  logic [7:0]  advance_x;
  logic [7:0]  advance_y;
  logic [15:0] advance_seed_base;

  always_comb begin
    advance_x = block_x + 8'd1;
    advance_y = block_y;
    advance_seed_base = block_seed_base;
    if (last_column) begin
      advance_x = 8'd0;
      advance_y = last_row ? 8'd0 : block_y + 8'd1;
      if (block_y[0] || last_row) begin
        advance_seed_base = block_seed_base + {9'b0, active_windows, 3'b0};
      end
    end
  end

  // Decide when a block starts
  logic [1:0] phase;
  logic [1:0] round;
  logic [2:0] candidate;
  logic [1:0] slice;
  logic [1:0] prefetch;
  logic       engine_free;
  logic       new_window;
  logic       window_ready;
  logic       start;

  assign engine_free = (phase == PHASE_IDLE) || (phase == PHASE_ISSUE && round == ROUND_FINAL && slice == 2'd3);
  assign new_window = (next_x[3:0] == 4'd0);
  assign window_ready = !new_window || (!window_held && window_full[window_read_buffer]);
  assign start = engine_free && prefetch == PREFETCH_READY && !hold && window_ready;
  assign busy = (phase != PHASE_IDLE);

  // Decide what enters the issue register
  logic       launch;
  logic [1:0] launch_round;
  logic [2:0] launch_candidate;
  logic [1:0] launch_slice;
  logic [2:0] launch_last;

  always_comb begin
    launch = 1'b0;
    launch_round = round;
    launch_candidate = candidate;
    launch_slice = slice;
    block_result = 1'b0;
    case (phase)
      PHASE_ISSUE: begin
        launch = 1'b1;
      end
      PHASE_WAIT: begin
        if (round_done && round != ROUND_FINE) begin
          launch = 1'b1;
          launch_round = round + 2'd1;
          launch_candidate = 3'd0;
          launch_slice = 2'd0;
        end else if (round_done && results_free) begin
          launch = 1'b1;
          launch_round = ROUND_FINAL;
          launch_candidate = 3'd0;
          launch_slice = 2'd0;
          block_result = 1'b1;
        end
      end
      PHASE_RESULT: begin
        if (results_free) begin
          launch = 1'b1;
          launch_round = ROUND_FINAL;
          launch_candidate = 3'd0;
          launch_slice = 2'd0;
          block_result = 1'b1;
        end
      end
      default: begin
      end
    endcase
    case (launch_round)
      ROUND_SEEDS: launch_last = 3'd7;
      ROUND_FINAL: launch_last = 3'd0;
      default: launch_last = 3'd3;
    endcase
  end

  // Collect the round 1 sources
  logic [63:0] seed_vectors;
  logic [8:0]  left_x;
  logic [6:0]  left_y;
  logic [8:0]  upper_x [3];
  logic [6:0]  upper_y [3];
  logic [16:0] seed_first_x;
  logic [16:0] seed_first_y;
  logic [16:0] seed_second_x;
  logic [16:0] seed_second_y;

  assign seed_first_x = {seed_vectors[15], seed_vectors[15:0]};
  assign seed_first_y = {seed_vectors[31], seed_vectors[31:16]};
  assign seed_second_x = {seed_vectors[47], seed_vectors[47:32]};
  assign seed_second_y = {seed_vectors[63], seed_vectors[63:48]};

  // Form the candidate vector
  logic [2:0]  step;
  logic [8:0]  centre_x;
  logic [6:0]  centre_y;
  logic [8:0]  base_x;
  logic [6:0]  base_y;
  logic [16:0] offset_x;
  logic [16:0] offset_y;
  logic [8:0]  candidate_x;
  logic [6:0]  candidate_y;

  assign step = (launch_round == ROUND_COARSE) ? 3'd2 : 3'd1;
  assign base_x = (launch_candidate == 3'd0) ? best_vector_x : centre_x;
  assign base_y = (launch_candidate == 3'd0) ? best_vector_y : centre_y;

  // Step right, left, down, up
  always_comb begin
    offset_x = {{8{base_x[8]}}, base_x};
    offset_y = {{10{base_y[6]}}, base_y};
    case (launch_candidate[1:0])
      2'd0: offset_x = offset_x + {14'b0, step};
      2'd1: offset_x = offset_x - {14'b0, step};
      2'd2: offset_y = offset_y + {14'b0, step};
      default: offset_y = offset_y - {14'b0, step};
    endcase
  end

  always_comb begin
    candidate_x = 9'd0;
    candidate_y = 7'd0;
    if (launch_round == ROUND_SEEDS) begin
      case (launch_candidate)
        3'd1: begin
          candidate_x = clamp_x({seed_first_x[15:0], 1'b0});
          candidate_y = clamp_y({seed_first_y[15:0], 1'b0});
        end
        3'd2: begin
          candidate_x = clamp_x({seed_second_x[15:0], 1'b0});
          candidate_y = clamp_y({seed_second_y[15:0], 1'b0});
        end
        3'd3: begin
          candidate_x = (block_x == 8'd0) ? 9'd0 : left_x;
          candidate_y = (block_x == 8'd0) ? 7'd0 : left_y;
        end
        3'd4: begin
          candidate_x = upper_x[1];
          candidate_y = upper_y[1];
        end
        3'd5: begin
          candidate_x = upper_x[2];
          candidate_y = upper_y[2];
        end
        3'd6: begin
          candidate_x = upper_x[0];
          candidate_y = upper_y[0];
        end
        3'd7: begin
          candidate_x = clamp_x(seed_first_x + seed_second_x);
          candidate_y = clamp_y(seed_first_y + seed_second_y);
        end
        default: begin
        end
      endcase
    end else if (launch_round == ROUND_FINAL) begin
      candidate_x = best_vector_x;
      candidate_y = best_vector_y;
    end else begin
      candidate_x = clamp_x(offset_x);
      candidate_y = clamp_y(offset_y);
    end
  end

  // Load the issue register
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= launch;
    end
  end

  always_ff @(posedge core_clock) begin
    if (launch) begin
      issue_slice <= launch_slice;
      issue_column <= block_x[3:0];
      issue_parity <= block_parity;
      issue_first <= (launch_round == ROUND_SEEDS) && (launch_candidate == 3'd0);
      issue_last <= (launch_round != ROUND_FINAL) && (launch_candidate == launch_last) && (launch_slice == 2'd3);
      issue_final <= (launch_round == ROUND_FINAL);
    end
    if (launch && launch_slice == 2'd0) begin
      issue_vector_x <= candidate_x;
      issue_vector_y <= candidate_y;
    end
  end

  // Step through the rounds
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      phase <= PHASE_IDLE;
      round <= ROUND_SEEDS;
      candidate <= 3'd0;
      slice <= 2'd0;
    end else begin
      case (phase)
        PHASE_ISSUE: begin
          slice <= slice + 2'd1;
          if (slice == 2'd3 && candidate == launch_last) begin
            phase <= (round == ROUND_FINAL) ? PHASE_IDLE : PHASE_WAIT;
          end else if (slice == 2'd3) begin
            candidate <= candidate + 3'd1;
          end
        end
        PHASE_WAIT: begin
          if (launch) begin
            phase <= PHASE_ISSUE;
            round <= launch_round;
            candidate <= 3'd0;
            slice <= 2'd1;
          end else if (round_done) begin
            phase <= PHASE_RESULT;
          end
        end
        PHASE_RESULT: begin
          if (launch) begin
            phase <= PHASE_ISSUE;
            round <= ROUND_FINAL;
            candidate <= 3'd0;
            slice <= 2'd1;
          end
        end
        default: begin
        end
      endcase
      if (start) begin
        phase <= PHASE_ISSUE;
        round <= ROUND_SEEDS;
        candidate <= 3'd0;
        slice <= 2'd0;
      end
    end
  end

  // Hold the centre of rounds 2 and 3
  always_ff @(posedge core_clock) begin
    if (phase == PHASE_WAIT && round_done) begin
      centre_x <= best_vector_x;
      centre_y <= best_vector_y;
    end
  end

  // Take the next block
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      block_x <= 8'd0;
      block_y <= 8'd0;
      block_seed_base <= 16'd0;
      active_windows <= 4'd1;
      active_rows <= 8'd1;
      block_parity <= 1'b0;
      block_start <= 1'b0;
      order_error <= 1'b0;
    end else begin
      block_start <= start;
      order_error <= start && new_window && (window_field_start[window_read_buffer] != (next_x == 8'd0 && next_y == 8'd0));
      if (start) begin
        block_x <= next_x;
        block_y <= next_y;
        block_seed_base <= next_seed_base;
      end
      if (start && next_x == 8'd0 && next_y == 8'd0) begin
        active_windows <= field_windows;
        active_rows <= field_rows;
      end
      if (start && new_window) begin
        block_parity <= window_parity[window_read_buffer];
      end
    end
  end

  // Release a window three cycles after its last read is launched, once
  // that read's data has been registered.
  logic [1:0] release_delay;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      release_delay <= 2'd0;
      window_release <= 1'b0;
      window_read_buffer <= 1'b0;
      window_held <= 1'b0;
    end else begin
      release_delay <= {release_delay[0], launch && launch_round == ROUND_FINAL && launch_slice == 2'd3 && block_x[3:0] == 4'hF};
      window_release <= release_delay[1];
      window_read_buffer <= window_read_buffer ^ window_release;
      if (start && new_window) begin
        window_held <= 1'b1;
      end else if (window_release) begin
        window_held <= 1'b0;
      end
    end
  end

  // Free a seed when its last block starts, the odd one of its second block row
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      seed_freed_count <= 16'd0;
    end else if (block_start && block_x[0] && (block_y[0] || last_row)) begin
      seed_freed_count <= seed_freed_count + 16'd1;
    end
  end

  // Prefetch the next block's seeds and upper neighbours once round 1 has
  // issued and no longer needs them
  logic [2:0]  neighbour_timer;
  logic [1:0]  neighbour_index;
  logic        neighbour_macro;
  logic        read_neighbour;
  logic        load_neighbour;
  logic [7:0]  neighbour_address;
  logic [15:0] vector_data [2];
  logic        seed_pending;
  logic        seed_valid;
  logic        seed_capture;
  logic [15:0] seed_gap;
  logic        seed_available;
  logic        seed_request;
  logic        advance;
  logic        next_last_column;

  function automatic logic neighbour_exists(input logic [1:0] index, input logic [7:0] x, input logic [7:0] y, input logic right_edge);
    return (y != 8'd0) && !(index == 2'd0 && x == 8'd0) && !(index == 2'd2 && right_edge);
  endfunction

  assign advance = (prefetch == PREFETCH_USED) && (phase == PHASE_WAIT);
  assign next_last_column = (next_x[7:4] == active_windows - 4'd1) && (next_x[3:0] == 4'hF);
  assign neighbour_macro = ~next_y[0];
  assign neighbour_address = next_x + {6'b0, neighbour_timer[1:0]} - 8'd1;
  assign read_neighbour = (prefetch == PREFETCH_FETCH) && (neighbour_timer < 3'd3)
                        && neighbour_exists(neighbour_timer[1:0], next_x, next_y, next_last_column);
  assign neighbour_index = 2'(neighbour_timer - 3'd3);
  assign load_neighbour = (prefetch == PREFETCH_FETCH) && (neighbour_timer >= 3'd3) && (neighbour_timer < 3'd6)
                        && neighbour_exists(neighbour_index, next_x, next_y, next_last_column);
  assign seed_gap = seed_written_count - next_seed;
  assign seed_available = !seed_gap[15] && (seed_gap != 16'd0);
  assign seed_request = (prefetch == PREFETCH_FETCH) && !seed_valid && !seed_pending && seed_available;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      prefetch <= PREFETCH_FETCH;
      next_x <= 8'd0;
      next_y <= 8'd0;
      next_seed_base <= 16'd0;
      next_seed <= 16'd0;
      neighbour_timer <= 3'd0;
      seed_pending <= 1'b0;
      seed_valid <= 1'b0;
      seed_read_enable <= 1'b0;
      seed_capture <= 1'b0;
    end else begin
      seed_read_enable <= seed_request;
      seed_capture <= seed_read_enable;
      if (seed_request) begin
        seed_pending <= 1'b1;
      end
      if (seed_capture) begin
        seed_pending <= 1'b0;
        seed_valid <= 1'b1;
      end
      if (prefetch == PREFETCH_FETCH && neighbour_timer != 3'd6) begin
        neighbour_timer <= neighbour_timer + 3'd1;
      end
      if (prefetch == PREFETCH_FETCH && neighbour_timer == 3'd6 && seed_valid) begin
        prefetch <= PREFETCH_READY;
      end
      if (start) begin
        prefetch <= PREFETCH_USED;
      end
      if (advance) begin
        prefetch <= PREFETCH_FETCH;
        next_x <= advance_x;
        next_y <= advance_y;
        next_seed_base <= advance_seed_base;
        next_seed <= advance_seed_base + {9'b0, advance_x[7:1]};
        neighbour_timer <= 3'd0;
        seed_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    seed_read_address <= next_seed[6:0];
    if (seed_capture) begin
      seed_vectors <= seed_read_data;
    end
  end

  // Load the upper-left, upper and upper-right neighbours, or keep zero
  always_ff @(posedge core_clock) begin
    for (int macro = 0; macro < 2; macro++) begin
      vector_data[macro] <= {vector_read_data[macro][22:16], vector_read_data[macro][8:0]};
    end
    if (!core_reset_n || advance) begin
      for (int index = 0; index < 3; index++) begin
        upper_x[index] <= 9'd0;
        upper_y[index] <= 7'd0;
      end
    end
    if (load_neighbour) begin
      upper_x[neighbour_index] <= vector_data[neighbour_macro][8:0];
      upper_y[neighbour_index] <= vector_data[neighbour_macro][15:9];
    end
  end

  // Keep the refined vector for the next block and write it for the row below
  always_ff @(posedge core_clock) begin
    if (block_result) begin
      left_x <= best_vector_x;
      left_y <= best_vector_y;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      vector_enable <= 2'b0;
      vector_write <= 2'b0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        vector_enable[macro] <= (read_neighbour && neighbour_macro == macro[0]) || (block_result && block_y[0] == macro[0]);
        vector_write[macro] <= block_result && block_y[0] == macro[0];
      end
    end
  end

  always_ff @(posedge core_clock) begin
    for (int macro = 0; macro < 2; macro++) begin
      vector_address[macro] <= (block_result && block_y[0] == macro[0]) ? block_x : neighbour_address;
      vector_write_data[macro] <= {{9{best_vector_y[6]}}, best_vector_y, {7{best_vector_x[8]}}, best_vector_x};
    end
  end

endmodule
