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
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (vec_ready) begin
      output_valid <= skid_valid | block_in;
      skid_valid <= 1'b0;
    end else begin
      output_valid <= output_valid | block_in;
      skid_valid <= skid_valid | (output_valid & block_in);
    end
  end

  always_ff @(posedge data_clock) begin
    if (vec_ready) begin
      output_data <= skid_valid ? skid_data : block_data;
    end else begin
      output_data <= output_valid ? output_data : block_data;
    end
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
