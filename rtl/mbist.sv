// Memory BIST controller
module mbist
  import dieppe_pkg::*;
(
  input  logic              core_clock,
  input  logic              core_reset_n,
  input  logic              test_mode,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic [MACROS-1:0] fail,
  output logic [31:0]       signature [MACROS],
  output logic              bist_active,
  output logic [MACROS-1:0] bist_ce,
  output logic              bist_we,
  output logic [7:0]        bist_addr,
  output logic [127:0]      bist_wdata,
  // The top zero-extends the narrow macros, so their upper bits are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]      bist_rdata [MACROS]
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int SEED_MACRO = 12;

  function automatic int macro_width(int index);
    if (index < 8) begin
      return 128;
    end else if (index < 10) begin
      return 64;
    end else if (index < 12) begin
      return 32;
    end
    return 64;
  endfunction

  logic start_run;

  assign start_run = start & ~busy;

  // Gate the clock while idle
  // The gate also opens in reset, because every register here resets
  // synchronously and would otherwise never see an edge.
  logic clock_enable;
  logic control_clock;

  assign clock_enable = busy | start | ~core_reset_n;

  clock_gate u_control_gate (
    .clock       (core_clock),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clock (control_clock)
  );

  // Step through March C-
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. The registers hold the operation on the macro pins.
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       step;
  logic       descending;
  logic       two_step;
  logic       turn;
  logic       element_end;
  logic [7:0] address_step;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_step = (element != 3'd0) & (element != 3'd5);
  assign turn = (element == 3'd2) | (element == 3'd4);
  assign element_end = descending ? (address == 8'd0) : (address == 8'd255);
  assign address_step = descending ? address - 8'd1 : address + 8'd1;

  logic       running_next;
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic       step_next;

  always_comb begin
    running_next = running;
    element_next = element;
    address_next = address;
    step_next = step;
    if (start_run) begin
      running_next = 1'b1;
      element_next = 3'd0;
      address_next = 8'd0;
      step_next = 1'b0;
    end else if (running && two_step && !step) begin
      step_next = 1'b1;
    end else if (running) begin
      step_next = 1'b0;
      if (!element_end) begin
        address_next = address_step;
      end else if (element == 3'd5) begin
        running_next = 1'b0;
      end else begin
        element_next = element + 3'd1;
        // Hold the address where the direction changes
        address_next = turn ? address : address_step;
      end
    end
  end

  // Decode the next operation
  logic operation_enable;
  logic operation_seed_enable;
  logic operation_write;
  logic operation_one;
  logic operation_last;

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      step <= 1'b0;
      operation_enable <= 1'b0;
      operation_seed_enable <= 1'b0;
      operation_write <= 1'b0;
      operation_one <= 1'b0;
      operation_last <= 1'b0;
    end else begin
      running <= running_next;
      element <= element_next;
      address <= address_next;
      step <= step_next;
      operation_enable <= running_next;
      operation_seed_enable <= running_next & ~address_next[7];
      operation_write <= running_next & ((element_next == 3'd0) | step_next);
      operation_one <= step_next ? (element_next == 3'd1) | (element_next == 3'd3)
                                 : (element_next == 3'd2) | (element_next == 3'd4);
      operation_last <= running_next & (element_next == 3'd5) & (address_next == 8'd255);
    end
  end

  // Drive the macro BIST ports
  assign bist_active = busy;
  assign bist_ce = {operation_seed_enable, {(MACROS - 1){operation_enable}}};
  assign bist_we = operation_write;
  assign bist_addr = address;
  assign bist_wdata = BIST_BACKGROUND ^ {128{operation_one}};

  // Follow each read to its comparison
  // Stage a is the macro's read edge, stage b the edge that registers the
  // word. The signatures step one edge later.
  logic read_a;
  logic read_seed_a;
  logic one_a;
  logic last_a;
  logic read_b;
  logic read_seed_b;
  logic one_b;
  logic last_b;

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      read_a <= 1'b0;
      read_seed_a <= 1'b0;
      one_a <= 1'b0;
      last_a <= 1'b0;
      read_b <= 1'b0;
      read_seed_b <= 1'b0;
      one_b <= 1'b0;
      last_b <= 1'b0;
    end else begin
      read_a <= operation_enable & ~operation_write;
      read_seed_a <= operation_seed_enable & ~operation_write;
      one_a <= operation_one;
      last_a <= operation_last;
      read_b <= read_a;
      read_seed_b <= read_seed_a;
      one_b <= one_a;
      last_b <= last_a;
    end
  end

  // Track the run status
  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start_run) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (last_b) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // Clear the signatures one edge after the start
  // The first read reaches a signature more than 256 cycles later, and the
  // register keeps the start decode off the wide clear tree.
  logic clear;

  always_ff @(posedge control_clock) begin
    if (!core_reset_n) begin
      clear <= 1'b1;
    end else begin
      clear <= start_run;
    end
  end

  // Check each macro
  // Each macro has two clock gates: one opens on the edge that registers
  // a read word, the other on the edge that steps the signature, so
  // neither group needs a hold multiplexer.
  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    localparam int WIDTH = macro_width(index);
    localparam logic [WIDTH-1:0] ZERO_WORD = BIST_BACKGROUND[WIDTH-1:0];

    logic             data_enable;
    logic             data_clock;
    logic             signature_enable;
    logic             signature_clock;
    logic [WIDTH-1:0] read_data;
    logic [WIDTH-1:0] zero_difference;
    logic             mismatch;
    logic [31:0]      fold;
    logic             failed;
    logic [31:0]      misr;

    assign data_enable = (index == SEED_MACRO) ? read_seed_a : read_a;
    assign signature_enable = clear | ((index == SEED_MACRO) ? read_seed_b : read_b);

    clock_gate u_data_gate (
      .clock       (core_clock),
      .enable      (data_enable),
      .test_enable (test_mode),
      .gated_clock (data_clock)
    );

    clock_gate u_signature_gate (
      .clock       (core_clock),
      .enable      (signature_enable),
      .test_enable (test_mode),
      .gated_clock (signature_clock)
    );

    // Register the word read
    always_ff @(posedge data_clock) begin
      read_data <= bist_rdata[index][WIDTH-1:0];
    end

    // Compare with the background
    // Every bit of the word read differs from the zero word in a 1 read
    // and matches it in a 0 read, so one_b selects between two reduction
    // trees instead of reaching every bit.
    assign zero_difference = read_data ^ ZERO_WORD;
    assign mismatch = one_b ? ~&zero_difference : |zero_difference;

    // Fold to 32 bits
    always_comb begin
      fold = 32'd0;
      for (int slice = 0; slice < WIDTH / 32; slice++) begin
        fold = fold ^ read_data[32 * slice +: 32];
      end
    end

    // Step the signature register
    always_ff @(posedge signature_clock) begin
      if (clear) begin
        failed <= 1'b0;
        misr <= 32'hFFFF_FFFF;
      end else begin
        failed <= failed | mismatch;
        misr <= {misr[30:0], 1'b0} ^ (misr[31] ? MISR_POLYNOMIAL : 32'd0) ^ fold;
      end
    end

    assign fail[index] = failed;
    assign signature[index] = misr;
  end

endmodule
