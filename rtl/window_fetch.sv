// Window fetch
module window_fetch
  import dieppe_pkg::*;
#(
  parameter int TAG_WIDTH = 18
) (
  input  logic                 core_clock,
  input  logic                 core_reset_n,
  input  logic                 test_mode,

  input  logic                 issue_valid,
  input  logic [8:0]           issue_vector_x,
  input  logic [6:0]           issue_vector_y,
  input  logic [1:0]           issue_slice,
  input  logic [3:0]           issue_column,
  input  logic                 issue_parity,
  input  logic                 issue_final,
  input  logic [TAG_WIDTH-1:0] issue_tag,

  output logic [3:0]           window_read_enable,
  output logic [7:0]           window_read_address [4],
  input  logic [127:0]         window_read_data [4],

  output logic                 projection_valid,
  output logic [1:0]           projection_slice,
  output logic                 projection_parity,
  output logic                 projection_final,
  output logic [TAG_WIDTH-1:0] projection_tag,
  output logic [7:0]           projection_previous [LANES],
  output logic [7:0]           projection_next [LANES]
);

  // Carry slice, parity, final flag and tag together
  localparam int TICKET_WIDTH = TAG_WIDTH + 4;

  logic [TICKET_WIDTH-1:0] issue_ticket;

  assign issue_ticket = {issue_tag, issue_final, issue_parity, issue_slice};

  // Place pixel (0, 0) at -v in field 0 and at +v in field 1
  logic [9:0] column_origin;
  logic [6:0] row_origin;
  logic [9:0] quarter_x [2];
  logic [6:0] quarter_y [2];

  assign column_origin = 10'd256 + {1'b0, issue_column, 5'b0};
  assign row_origin = 7'd54 + {5'b0, issue_parity, 1'b0};
  assign quarter_x[0] = column_origin - {issue_vector_x[8], issue_vector_x};
  assign quarter_x[1] = column_origin + {issue_vector_x[8], issue_vector_x};
  assign quarter_y[0] = row_origin - issue_vector_y;
  assign quarter_y[1] = row_origin + issue_vector_y;

  // Find the tile addresses and fractions
  logic [3:0] rotation [2];
  logic [1:0] fraction_x [2];
  logic [1:0] fraction_y [2];
  logic       odd_line [2];
  logic [3:0] tile_row [2];
  logic [3:0] even_column [2];
  logic [3:0] odd_column [2];
  logic       skip_read [2];

  for (genvar field = 0; field < 2; field++) begin : g_position
    logic [1:0] row_step;

    assign rotation[field] = quarter_x[field][5:2];
    assign fraction_x[field] = quarter_x[field][1:0];
    assign odd_column[field] = quarter_x[field][9:6];
    assign even_column[field] = quarter_x[field][9:6] + {3'b0, quarter_x[field][5]};
    assign fraction_y[field] = quarter_y[field][1:0];
    assign odd_line[field] = quarter_y[field][2];

    // Read tile rows 0, 1, 1, 2 after an even first line, else 0 to 3
    assign row_step = odd_line[field] ? issue_slice : {issue_slice[1] & issue_slice[0], issue_slice[1] ^ issue_slice[0]};
    assign tile_row[field] = quarter_y[field][6:3] + {2'b0, row_step};

    // Skip a read that repeats the last tile row or fetches an unused one.
    // The macro holds its last read on rdata, which the read stage takes again.
    assign skip_read[field] = odd_line[field] ? (issue_slice == 2'd3 && fraction_y[field] != 2'd3) : (issue_slice == 2'd2);
  end

  // Register the tile addresses
  logic                    address_valid;
  logic [TICKET_WIDTH-1:0] address_ticket;
  logic [1:0][3:0]              address_rotation;
  logic [1:0][1:0]              address_fraction_x;
  logic [1:0][1:0]              address_fraction_y;
  logic [1:0]                    address_odd_line;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      address_valid <= 1'b0;
      window_read_enable <= '0;
    end else begin
      address_valid <= issue_valid;
      for (int field = 0; field < 2; field++) begin
        window_read_enable[2 * field] <= issue_valid & ~skip_read[field];
        window_read_enable[2 * field + 1] <= issue_valid & ~skip_read[field];
      end
    end
  end

  always_ff @(posedge core_clock) begin
    address_ticket <= issue_ticket;
    for (int field = 0; field < 2; field++) begin
      window_read_address[2 * field] <= {tile_row[field], even_column[field]};
      window_read_address[2 * field + 1] <= {tile_row[field], odd_column[field]};
      address_rotation[field] <= rotation[field];
      address_fraction_x[field] <= fraction_x[field];
      address_fraction_y[field] <= fraction_y[field];
      address_odd_line[field] <= odd_line[field];
    end
  end

  // Wait for the macros
  logic                    access_valid;
  logic [TICKET_WIDTH-1:0] access_ticket;
  logic [1:0][3:0]              access_rotation;
  logic [1:0][1:0]              access_fraction_x;
  logic [1:0][1:0]              access_fraction_y;
  logic [1:0]                    access_odd_line;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= address_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    access_ticket <= address_ticket;
    access_rotation <= address_rotation;
    access_fraction_x <= address_fraction_x;
    access_fraction_y <= address_fraction_y;
    access_odd_line <= address_odd_line;
  end

  // Register the macro data
  logic                    read_valid;
  logic [TICKET_WIDTH-1:0] read_ticket;
  logic [1:0][3:0]              read_rotation;
  logic [1:0][1:0]              read_fraction_x;
  logic [1:0][1:0]              read_fraction_y;
  logic [1:0]                    read_odd_line;
  logic [127:0]            read_data [4];

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    read_ticket <= access_ticket;
    read_rotation <= access_rotation;
    read_fraction_x <= access_fraction_x;
    read_fraction_y <= access_fraction_y;
    read_odd_line <= access_odd_line;
  end

  for (genvar field = 0; field < 2; field++) begin : g_read
    logic         gated_clock;
    logic [127:0] bank_data [2];

    clock_gate u_gate (
      .clock       (core_clock),
      .enable      (access_valid),
      .test_enable (test_mode),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      bank_data[0] <= window_read_data[2 * field];
      bank_data[1] <= window_read_data[2 * field + 1];
    end

    assign read_data[2 * field] = bank_data[0];
    assign read_data[2 * field + 1] = bank_data[1];
  end

  // Align nine pixels of each line. Bank 0 then bank 1 form a ring of 16
  // pixels, and the span starts at X0 mod 16 in that ring.
  logic [1:0][1:0][8:0][7:0] span_next;

  for (genvar field = 0; field < 2; field++) begin : g_align
    for (genvar line = 0; line < 2; line++) begin : g_line
      logic [7:0] ring [16];

      for (genvar pixel = 0; pixel < 8; pixel++) begin : g_ring
        assign ring[pixel] = read_data[2 * field][64 * line + 8 * pixel +: 8];
        assign ring[pixel + 8] = read_data[2 * field + 1][64 * line + 8 * pixel +: 8];
      end

      for (genvar pixel = 0; pixel < 9; pixel++) begin : g_span
        assign span_next[field][line][pixel] = ring[4'(read_rotation[field] + 4'(pixel))];
      end
    end
  end

  // Register the spans
  logic                    span_valid;
  logic [TICKET_WIDTH-1:0] span_ticket;
  logic [1:0][1:0]              span_fraction_x;
  logic [1:0][1:0]              span_fraction_y;
  logic [1:0]                    span_odd_line;
  logic [1:0][1:0][8:0][7:0] span;
  logic                    span_clock;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    span_ticket <= read_ticket;
    span_fraction_x <= read_fraction_x;
    span_fraction_y <= read_fraction_y;
    span_odd_line <= read_odd_line;
  end

  clock_gate u_span_gate (
    .clock       (core_clock),
    .enable      (read_valid),
    .test_enable (test_mode),
    .gated_clock (span_clock)
  );

  always_ff @(posedge span_clock) begin
    span <= span_next;
  end

  // Blend horizontally
  logic [1:0][1:0][7:0][9:0] blended;

  for (genvar field = 0; field < 2; field++) begin : g_horizontal
    for (genvar line = 0; line < 2; line++) begin : g_line
      for (genvar pixel = 0; pixel < 8; pixel++) begin : g_pixel
        bilinear_tap #(.WIDTH(8)) u_tap (
          .near     (span[field][line][pixel]),
          .far      (span[field][line][pixel + 1]),
          .fraction (span_fraction_x[field]),
          .sum      (blended[field][line][pixel])
        );
      end
    end
  end

  // Keep the last three tile rows of blended lines.
  // The vertical blend works on the middle row's slice, so the rows shift
  // while a slice enters or leaves the newest row.
  logic                    newest_valid;
  logic [TICKET_WIDTH-1:0] newest_ticket;
  logic [1:0][1:0]              newest_fraction_y;
  logic [1:0]                    newest_odd_line;
  logic                    middle_valid;
  logic [TICKET_WIDTH-1:0] middle_ticket;
  logic [1:0][1:0]              middle_fraction_y;
  logic [1:0][3:0]         first_select_next;
  logic [1:0][4:0]         second_select_next;
  logic [1:0][1:0][7:0][9:0] newest_row;
  logic [1:0][1:0][7:0][9:0] middle_row;
  logic [1:0][1:0][7:0][9:0] oldest_row;
  logic                    history_shift;
  logic                    oldest_clock;

  assign history_shift = span_valid | newest_valid;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      newest_valid <= 1'b0;
      middle_valid <= 1'b0;
    end else begin
      newest_valid <= span_valid;
      middle_valid <= newest_valid;
    end
  end

  // Three consecutive lines of the six in oldest, middle and newest rows
  // serve output rows 2c and 2c+1. They start at line 3 - c after an odd
  // first line, else at 2 - c[0], and row 2c+1 moves one line further down
  // when fy >= 2. Decode both positions a stage early to keep the wide
  // multiplexers off the blend's adders.
  logic [2:0] first_start [2];
  logic [2:0] second_start [2];

  for (genvar field = 0; field < 2; field++) begin : g_select
    assign first_start[field] = newest_odd_line[field] ? 3'd3 - {1'b0, newest_ticket[1:0]} : 3'd2 - {2'b0, newest_ticket[0]};
    assign second_start[field] = first_start[field] + {2'b0, newest_fraction_y[field][1]};
    assign first_select_next[field] = 4'(5'd1 << first_start[field]);
    assign second_select_next[field] = 5'd1 << second_start[field];
  end

  always_ff @(posedge core_clock) begin
    newest_ticket <= span_ticket;
    newest_fraction_y <= span_fraction_y;
    newest_odd_line <= span_odd_line;
    middle_ticket <= newest_ticket;
    middle_fraction_y <= newest_fraction_y;
  end

  for (genvar field = 0; field < 2; field++) begin : g_history
    logic                 gated_clock;
    logic [1:0][7:0][9:0] newest;
    logic [1:0][7:0][9:0] middle;

    clock_gate u_gate (
      .clock       (core_clock),
      .enable      (history_shift),
      .test_enable (test_mode),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      newest <= blended[field];
      middle <= newest;
    end

    assign newest_row[field] = newest;
    assign middle_row[field] = middle;
  end

  clock_gate u_oldest_gate (
    .clock       (core_clock),
    .enable      (history_shift),
    .test_enable (test_mode),
    .gated_clock (oldest_clock)
  );

  always_ff @(posedge oldest_clock) begin
    oldest_row <= middle_row;
  end

  // Blend vertically
  logic [7:0] sample [2][LANES];

  for (genvar field = 0; field < 2; field++) begin : g_vertical
    logic [5:0][7:0][9:0] stack;
    logic [1:0] fraction;

    assign fraction = middle_fraction_y[field];

    for (genvar pixel = 0; pixel < 8; pixel++) begin : g_pixel
      logic [3:0]  first_select;
      logic [4:0]  second_select;
      logic [9:0]  first_near;
      logic [9:0]  first_far;
      logic [9:0]  second_near;
      logic [9:0]  second_far;
      logic [11:0] first_sum;
      logic [11:0] second_sum;

      // Register the line selects once for each pixel. One copy for the
      // whole blend drove 1,600 gates through a buffer tree and missed at
      // the slow corner, and flat synthesis would merge the copies again.
      select_register #(.WIDTH(9)) u_select (
        .clock (core_clock),
        .next  ({second_select_next[field], first_select_next[field]}),
        .value ({second_select, first_select})
      );

      assign stack[0][pixel] = oldest_row[field][0][pixel];
      assign stack[1][pixel] = oldest_row[field][1][pixel];
      assign stack[2][pixel] = middle_row[field][0][pixel];
      assign stack[3][pixel] = middle_row[field][1][pixel];
      assign stack[4][pixel] = newest_row[field][0][pixel];
      assign stack[5][pixel] = newest_row[field][1][pixel];

      logic [3:0][9:0] first_near_term;
      logic [3:0][9:0] first_far_term;
      logic [4:0][9:0] second_near_term;
      logic [4:0][9:0] second_far_term;

      for (genvar line = 0; line < 5; line++) begin : g_line
        if (line < 4) begin : g_first
          assign first_near_term[line] = {10{first_select[line]}} & stack[line][pixel];
          assign first_far_term[line] = {10{first_select[line]}} & stack[line + 1][pixel];
        end
        assign second_near_term[line] = {10{second_select[line]}} & stack[line][pixel];
        assign second_far_term[line] = {10{second_select[line]}} & stack[line + 1][pixel];
      end

      assign first_near = first_near_term[0] | first_near_term[1] | first_near_term[2] | first_near_term[3];
      assign first_far = first_far_term[0] | first_far_term[1] | first_far_term[2] | first_far_term[3];
      assign second_near = second_near_term[0] | second_near_term[1] | second_near_term[2] | second_near_term[3] | second_near_term[4];
      assign second_far = second_far_term[0] | second_far_term[1] | second_far_term[2] | second_far_term[3] | second_far_term[4];

      // Row 2c lies fy quarters below its first line, row 2c+1 two more
      bilinear_tap #(.WIDTH(10)) u_first (
        .near     (first_near),
        .far      (first_far),
        .fraction (fraction),
        .sum      (first_sum)
      );

      bilinear_tap #(.WIDTH(10)) u_second (
        .near     (second_near),
        .far      (second_far),
        .fraction ({~fraction[1], fraction[0]}),
        .sum      (second_sum)
      );

      assign sample[field][pixel] = 8'((first_sum + 12'd8) >> 4);
      assign sample[field][pixel + 8] = 8'((second_sum + 12'd8) >> 4);
    end
  end

  // Register the projections
  logic [TICKET_WIDTH-1:0] projection_ticket;
  logic                    projection_clock;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      projection_valid <= 1'b0;
    end else begin
      projection_valid <= middle_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    projection_ticket <= middle_ticket;
  end

  clock_gate u_projection_gate (
    .clock       (core_clock),
    .enable      (middle_valid),
    .test_enable (test_mode),
    .gated_clock (projection_clock)
  );

  always_ff @(posedge projection_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      projection_previous[lane] <= sample[0][lane];
      projection_next[lane] <= sample[1][lane];
    end
  end

  assign projection_slice = projection_ticket[1:0];
  assign projection_parity = projection_ticket[2];
  assign projection_final = projection_ticket[3];
  assign projection_tag = projection_ticket[TICKET_WIDTH-1:4];

endmodule
