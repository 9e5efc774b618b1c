// Luma output stream
module luma_out (
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         test_mode,

  input  logic         block_valid,
  output logic         block_ready,
  input  logic [255:0] block_data,
  input  logic         block_first,
  input  logic         block_row_end,

  output logic [127:0] luma_tdata,
  output logic         luma_tvalid,
  input  logic         luma_tready,
  output logic         luma_tlast,
  output logic         luma_tuser
);

  // beat 0 in the output register, beat 1 in the skid entry
  logic         output_valid;
  logic [127:0] output_data;
  logic         output_first;
  logic         output_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         block_in;

  // take a block only into an empty buffer
  assign block_ready = ~output_valid;
  assign block_in = block_valid & ~output_valid;

  // gate the data registers while nothing is held or offered
  logic data_clock;

  clock_gate u_data_gate (
    .clock       (core_clock),
    .enable      (block_valid | output_valid),
    .test_enable (test_mode),
    .gated_clock (data_clock)
  );

  // select every next state with luma_tready last
  // The ready input must act in the cycle in which it is sampled, so it
  // only selects between two next states that do not depend on it. A beat
  // is taken exactly at an edge with valid and ready both 1. Keep any new
  // logic off this select, because the port leaves little time inside.
  logic [3:0]   state_taken;
  logic [3:0]   state_held;
  logic [3:0]   state_next;
  logic [127:0] data_taken;
  logic [127:0] data_held;
  logic [127:0] data_next;

  assign state_taken = core_reset_n ? {block_in | skid_valid, block_in & block_first,
                                       block_in ? 1'b0 : skid_valid & skid_last, block_in} : 4'b0000;
  assign state_held = core_reset_n ? {block_in | output_valid, block_in ? block_first : output_first,
                                      block_in ? 1'b0 : output_last, block_in | skid_valid} : 4'b0000;
  assign data_taken = block_in ? block_data[127:0] : skid_data;
  assign data_held = block_in ? block_data[127:0] : output_data;

  ready_select #(.WIDTH(4)) u_state_select (
    .ready (luma_tready),
    .taken (state_taken),
    .held  (state_held),
    .next  (state_next)
  );

  ready_select #(.WIDTH(128)) u_data_select (
    .ready (luma_tready),
    .taken (data_taken),
    .held  (data_held),
    .next  (data_next)
  );

  always_ff @(posedge core_clock) begin
    {output_valid, output_first, output_last, skid_valid} <= state_next;
  end

  always_ff @(posedge data_clock) begin
    output_data <= data_next;
  end

  // hold the second beat of the block
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      skid_last <= 1'b0;
    end else if (block_in) begin
      skid_last <= block_row_end;
    end
  end

  always_ff @(posedge data_clock) begin
    if (block_in) begin
      skid_data <= block_data[255:128];
    end
  end

  assign luma_tvalid = output_valid;
  assign luma_tdata = output_data;
  assign luma_tuser = output_first;
  assign luma_tlast = output_last;

endmodule
