// Seed stream
module seed_load
  import dieppe_pkg::*;
(
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        hold,
  input  logic [3:0]  field_windows,

  input  logic [63:0] seed_tdata,
  input  logic        seed_tvalid,
  output logic        seed_tready,
  input  logic        seed_tlast,
  input  logic        seed_tuser,

  input  logic        port_busy,
  output logic        seed_write_enable,
  output logic [6:0]  seed_write_address,
  output logic [63:0] seed_write_data,
  output logic [15:0] seed_written_count,
  input  logic [15:0] seed_freed_count,

  output logic        order_error
);

  localparam logic [15:0] RING_ENTRIES = 16'd128;

  // accept side
  logic        accept;
  logic [6:0]  row_position;
  logic [3:0]  row_windows;
  logic [3:0]  beat_windows;
  logic        row_last;

  assign accept = seed_tvalid & seed_tready;

  // take W from FIELD_SIZE on the first seed of each field
  // A FIELD_SIZE write takes effect from the next field, so the rows of the
  // running field keep the W that they started with.
  assign beat_windows = seed_tuser ? field_windows : row_windows;
  assign row_last = (row_position == {beat_windows - 4'd1, 3'b111});

  // count seeds in rows of 8W and flag a misplaced tlast
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      row_position <= '0;
      row_windows <= FIELD_SIZE_RESET[3:0];
      order_error <= 1'b0;
    end else begin
      order_error <= accept & (seed_tlast ^ row_last);
      if (accept) begin
        row_position <= (seed_tlast | row_last) ? 7'd0 : row_position + 7'd1;
        row_windows <= beat_windows;
      end
    end
  end

  // two-entry skid buffer
  logic        head_valid;
  logic [63:0] head_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        pop;
  logic        head_load;
  logic        skid_valid_next;

  assign head_load = ~head_valid | pop;
  assign skid_valid_next = ~head_load & (skid_valid | accept);

  // count every accepted seed, so that the skid entries count as held
  // The room test is made on the registered count for both outcomes of
  // this cycle's accept, which only selects the answer, so seed_tvalid
  // reaches the ready flop through a few gates after its 45% budget.
  logic [15:0] accepted_count;
  logic [15:0] held;
  logic        room_after_accept;
  logic        room_without_accept;
  logic        room_next;

  // The increment is made from the register alone, and accept only
  // selects it, so the seed_tvalid input reaches the count through one
  // multiplexer rather than through the carry chain.
  logic [15:0] accepted_count_plus_one;

  assign accepted_count_plus_one = accepted_count + 16'd1;
  assign held = accepted_count - seed_freed_count;
  assign room_without_accept = (held < RING_ENTRIES);
  assign room_after_accept = (held < RING_ENTRIES - 16'd1);
  assign room_next = accept ? room_after_accept : room_without_accept;

  // drop ready while the skid entry fills, during hold, and with 128 held
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      accepted_count <= '0;
      seed_tready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      if (accept) begin
        accepted_count <= accepted_count_plus_one;
      end
      seed_tready <= ~skid_valid_next & ~hold & room_next;
    end
  end

  // gate the data registers while no seed is offered or parked
  logic data_clock;

  clock_gate u_data_gate (
    .clock       (core_clock),
    .enable      (seed_tvalid | skid_valid),
    .test_enable (test_mode),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : seed_tdata;
    end
    if (!head_load && accept) begin
      skid_data <= seed_tdata;
    end
  end

  // write the ring only while the refiner leaves the port free
  assign pop = head_valid & ~hold & ~port_busy;

  assign seed_write_enable = pop;
  assign seed_write_address = seed_written_count[6:0];
  assign seed_write_data = head_data;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      seed_written_count <= '0;
    end else if (pop) begin
      seed_written_count <= seed_written_count + 16'd1;
    end
  end

endmodule
