// Vector link output
module vector_out (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        test_mode,

  input  logic        block_valid,
  output logic        block_ready,
  input  logic [31:0] block_data,

  output logic [31:0] vec_data,
  output logic        vec_valid,
  input  logic        vec_ready
);

  // one word in the output register, the next in the skid entry
  logic        output_valid;
  logic [31:0] output_data;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        block_in;

  assign block_ready = ~skid_valid;
  assign block_in = block_valid & ~skid_valid;

  // gate the data registers while nothing is held or offered
  logic data_clock;

  clock_gate u_data_gate (
    .clock       (core_clock),
    .enable      (block_valid | output_valid),
    .test_enable (test_mode),
    .gated_clock (data_clock)
  );

  // select every next state with vec_ready last
  // The ready input must act in the cycle in which it is sampled, so it
  // only selects between two next states that do not depend on it. A word
  // is taken exactly at an edge with valid and ready both 1. Keep any new
  // logic off this select, because the port leaves little time inside.
  logic [1:0]  state_taken;
  logic [1:0]  state_held;
  logic [1:0]  state_next;
  logic [31:0] data_taken;
  logic [31:0] data_held;
  logic [31:0] data_next;

  assign state_taken = core_reset_n ? {skid_valid | block_in, 1'b0} : 2'b00;
  assign state_held = core_reset_n ? {output_valid | block_in, skid_valid | (output_valid & block_in)} : 2'b00;
  assign data_taken = skid_valid ? skid_data : block_data;
  assign data_held = output_valid ? output_data : block_data;

  ready_select #(.WIDTH(2)) u_state_select (
    .ready (vec_ready),
    .taken (state_taken),
    .held  (state_held),
    .next  (state_next)
  );

  ready_select #(.WIDTH(32)) u_data_select (
    .ready (vec_ready),
    .taken (data_taken),
    .held  (data_held),
    .next  (data_next)
  );

  always_ff @(posedge core_clock) begin
    {output_valid, skid_valid} <= state_next;
  end

  always_ff @(posedge data_clock) begin
    output_data <= data_next;
  end

  // park an offered word in the skid entry
  always_ff @(posedge data_clock) begin
    if (!skid_valid) begin
      skid_data <= block_data;
    end
  end

  assign vec_valid = output_valid;
  assign vec_data = output_data;

endmodule
