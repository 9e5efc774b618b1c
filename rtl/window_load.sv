// Window load stream
module window_load
  import dieppe_pkg::*;
(
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         test_mode,
  input  logic         hold,

  input  logic [127:0] win_tdata,
  input  logic         win_tvalid,
  output logic         win_tready,
  input  logic         win_tlast,
  input  logic         win_tuser,

  output logic [1:0]   window_full,
  output logic [1:0]   window_parity,
  output logic [1:0]   window_field_start,
  input  logic         window_release,

  output logic         window_write_enable,
  output logic         window_write_buffer,
  output logic         window_write_field,
  output logic         window_write_bank,
  output logic [7:0]   window_write_address,
  output logic [127:0] window_write_data,

  output logic         stripe_write_enable,
  output logic [7:0]   stripe_write_address,
  output logic [63:0]  stripe_write_data,

  output logic         order_error
);

  // Beat positions run from DESCRIPTOR (all ones) through 0 to LAST, so a
  // tile's field, bank and address and a stripe beat's index are bit fields
  // of the position (tiles 0 to 1023, stripe beats 1024 to 1077).
  localparam logic [10:0] DESCRIPTOR = '1;
  localparam logic [10:0] LAST = 11'(2 * WINDOW_TILES + STRIPE_BEATS - 1);

  // accept side
  logic        accept;
  logic [10:0] accept_position;
  logic        accept_buffer;
  logic        accept_first;
  logic        accept_last;

  assign accept = win_tvalid & win_tready;
  assign accept_first = (accept_position == DESCRIPTOR);
  assign accept_last = (accept_position == LAST);

  // count accepted beats and flag misplaced tuser or tlast
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      accept_position <= DESCRIPTOR;
      accept_buffer <= 1'b0;
      order_error <= 1'b0;
    end else begin
      order_error <= accept & ((win_tuser ^ accept_first) | (win_tlast ^ accept_last));
      if (accept) begin
        accept_position <= accept_last ? DESCRIPTOR : accept_position + 11'd1;
        accept_buffer <= accept_buffer ^ accept_last;
      end
    end
  end

  // two-entry skid buffer
  logic         head_valid;
  logic [127:0] head_data;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         pop;
  logic         head_load;
  logic         skid_valid_next;
  logic         accept_buffer_next;

  assign head_load = ~head_valid | pop;
  assign skid_valid_next = ~head_load & (skid_valid | accept);
  assign accept_buffer_next = accept_buffer ^ (accept & accept_last);

  // drop ready while the skid entry fills, during hold, and while the
  // buffer that the next beat goes to is still full
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      win_tready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      win_tready <= ~skid_valid_next & ~hold & ~window_full[accept_buffer_next];
    end
  end

  // gate the data registers while no beat is offered or parked
  logic data_clock;

  clock_gate u_data_gate (
    .clock       (core_clock),
    .enable      (win_tvalid | skid_valid),
    .test_enable (test_mode),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : win_tdata;
    end
    if (!head_load && accept) begin
      skid_data <= win_tdata;
    end
  end

  // write side
  logic [10:0] write_position;
  logic        write_buffer;
  logic        stripe_half;
  logic        write_ready;
  logic        write_descriptor;
  logic        write_stripe;
  logic        write_last;

  assign write_ready = head_valid & ~hold;
  assign write_descriptor = (write_position == DESCRIPTOR);
  assign write_stripe = write_position[10] & ~write_descriptor;
  assign write_last = (write_position == LAST);

  // write a stripe beat as two words in consecutive cycles
  assign pop = write_ready & (~write_stripe | stripe_half);

  assign window_write_enable = write_ready & ~write_position[10];
  assign window_write_buffer = write_buffer;
  assign window_write_field = write_position[9];
  assign window_write_bank = write_position[0];
  assign window_write_address = {write_position[8:5], write_position[4:1]};
  assign window_write_data = head_data;

  assign stripe_write_enable = write_ready & write_stripe;
  assign stripe_write_address = {1'b0, write_position[5:0], stripe_half};
  assign stripe_write_data = stripe_half ? head_data[127:64] : head_data[63:0];

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      write_position <= DESCRIPTOR;
      write_buffer <= 1'b0;
      stripe_half <= 1'b0;
    end else begin
      if (write_ready && write_stripe) begin
        stripe_half <= ~stripe_half;
      end
      if (pop) begin
        write_position <= write_last ? DESCRIPTOR : write_position + 11'd1;
        write_buffer <= write_buffer ^ write_last;
      end
    end
  end

  // track the refiner's read buffer, which toggles on every release
  logic read_buffer;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      read_buffer <= 1'b0;
      window_full <= 2'b00;
      window_parity <= 2'b00;
      window_field_start <= 2'b00;
    end else begin
      if (window_release) begin
        read_buffer <= ~read_buffer;
        window_full[read_buffer] <= 1'b0;
      end
      if (pop && write_last) begin
        window_full[write_buffer] <= 1'b1;
      end
      if (pop && write_descriptor) begin
        window_field_start[write_buffer] <= head_data[0];
        window_parity[write_buffer] <= head_data[1];
      end
    end
  end

endmodule
