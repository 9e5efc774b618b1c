// Register port and core registers
module reg_port
  import dieppe_pkg::*;
(
  input  logic              reg_clock,
  input  logic              reg_reset_n,
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  // No register has a writable bit above bit 15.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              reg_ack,
  output logic              reg_err,
  output logic [31:0]       reg_rdata,

  input  logic              core_clock,
  input  logic              core_reset_n,
  input  logic              test_mode,

  output logic [3:0]        field_windows,
  output logic [7:0]        field_rows,
  output logic [15:0]       intra_threshold,
  output logic              bist_start,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail,
  input  logic [31:0]       bist_signature [MACROS],
  input  logic              idle,
  input  logic              block_done,
  input  logic              order_error
);

  // see the core reset on reg_clock
  // The synchronizer output falls asynchronously, so it is sampled once
  // more before the access logic uses it, to avoid an acknowledge from two
  // branches when it falls close to an edge.
  logic core_alive_async;
  logic core_alive;

  reset_synchronizer u_core_reset_sync (
    .clock       (reg_clock),
    .reset_n_in  (core_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (core_alive_async)
  );

  // Keep it out of the register-domain reset, so that an access in the
  // first cycle after that reset sees the core as it is.
  always_ff @(posedge reg_clock) begin
    core_alive <= core_alive_async;
  end

  // return the acknowledge level to reg_clock
  logic request_level;
  logic acknowledge_level;
  logic acknowledge_sync;

  synchronizer u_acknowledge_sync (
    .clock    (reg_clock),
    .reset_n  (reg_reset_n),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  // start an access only outside the acknowledge cycle
  logic waiting;
  logic start;
  logic id_access;
  logic local_reply;

  assign start = reg_req & ~waiting & ~reg_ack;
  assign id_access = (reg_addr == ADDR_ID);
  assign local_reply = id_access | ~core_alive;

  // reply locally, or hold the request and raise it once the last
  // acknowledge has fallen
  logic [7:0]  held_address;
  logic        held_write;
  logic [15:0] held_data;
  logic        core_error;
  logic [31:0] core_read_data;

  always_ff @(posedge reg_clock) begin
    if (!reg_reset_n) begin
      waiting <= 1'b0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (start && local_reply) begin
        reg_ack <= 1'b1;
        reg_err <= reg_write | ~id_access;
        reg_rdata <= (id_access && !reg_write) ? ID_VALUE : '0;
      end else if (start) begin
        waiting <= 1'b1;
        held_address <= reg_addr;
        held_write <= reg_write;
        held_data <= reg_wdata[15:0];
      end else if (waiting && !core_alive) begin
        waiting <= 1'b0;
        request_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_err <= 1'b1;
        reg_rdata <= '0;
      end else if (waiting && request_level && acknowledge_sync) begin
        waiting <= 1'b0;
        request_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_err <= core_error;
        reg_rdata <= core_read_data;
      end else if (waiting && !acknowledge_sync) begin
        request_level <= 1'b1;
      end
    end
  end

  // pass the request level to the core
  logic request_sync;

  synchronizer u_request_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // run the register bank clock only during an access
  logic bank_clock;
  logic serving;

  clock_gate u_bank_gate (
    .clock       (core_clock),
    .enable      (request_sync | acknowledge_level | serving | ~core_reset_n),
    .test_enable (test_mode),
    .gated_clock (bank_clock)
  );

  // capture the held request one cycle before it is served
  logic [7:0]  access_address;
  logic        access_write;
  logic [15:0] access_data;
  logic        capture;

  assign capture = request_sync & ~acknowledge_level & ~serving;

  always_ff @(posedge bank_clock) begin
    if (capture) begin
      access_address <= held_address;
      access_write <= held_write;
      access_data <= held_data;
    end
  end

  // decode the access
  logic        signature_hit;
  logic        field_size_valid;
  logic        access_error;
  logic [31:0] access_read_data;
  logic        order_error_flag;
  logic [31:0] block_count;
  logic [31:0] signature_data;

  assign signature_hit = (access_address[7:4] == ADDR_BIST_SIGNATURE[7:4]) && (access_address[3:0] < 4'(MACROS));
  assign signature_data = bist_signature[access_address[3:0]];
  assign field_size_valid = (access_data[3:0] != 4'd0) && (access_data[15:8] != 8'd0) && (access_data[15:8] <= 8'd135);

  always_comb begin
    access_error = 1'b0;
    access_read_data = '0;
    case (access_address)
      ADDR_FIELD_SIZE: begin
        access_error = access_write & ~field_size_valid;
        access_read_data = {16'd0, field_rows, 4'd0, field_windows};
      end
      ADDR_INTRA_THRESHOLD: begin
        access_read_data = {16'd0, intra_threshold};
      end
      ADDR_STATUS: begin
        access_read_data = {27'd0, |bist_fail, bist_done, bist_busy, order_error_flag, idle};
      end
      ADDR_BLOCK_COUNT: begin
        access_error = access_write;
        access_read_data = block_count;
      end
      ADDR_BIST_CONTROL: begin
        access_error = access_write & bist_busy;
      end
      ADDR_BIST_FAIL: begin
        access_error = access_write;
        access_read_data = {{(32 - MACROS){1'b0}}, bist_fail};
      end
      default: begin
        access_error = access_write | ~signature_hit;
        access_read_data = signature_hit ? signature_data : '0;
      end
    endcase
  end

  // serve the access and hold the answer while the acknowledge is up
  logic write_done;

  assign write_done = serving & access_write & ~access_error;

  // Hold the answer through a core reset. The register domain can still
  // see the acknowledge in its synchronizer for a cycle after the reset
  // asserts, and must then read the answer that the core gave.
  always_ff @(posedge bank_clock) begin
    if (serving) begin
      core_error <= access_error;
      core_read_data <= (access_write || access_error) ? '0 : access_read_data;
    end
  end

  always_ff @(posedge bank_clock) begin
    if (!core_reset_n) begin
      serving <= 1'b0;
      acknowledge_level <= 1'b0;
      bist_start <= 1'b0;
      field_windows <= FIELD_SIZE_RESET[3:0];
      field_rows <= FIELD_SIZE_RESET[15:8];
      intra_threshold <= INTRA_THRESHOLD_RESET[15:0];
    end else begin
      serving <= capture;
      bist_start <= write_done & (access_address == ADDR_BIST_CONTROL) & access_data[0];
      if (serving) begin
        acknowledge_level <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_level <= 1'b0;
      end
      if (write_done && access_address == ADDR_FIELD_SIZE) begin
        field_windows <= access_data[3:0];
        field_rows <= access_data[15:8];
      end
      if (write_done && access_address == ADDR_INTRA_THRESHOLD) begin
        intra_threshold <= access_data[15:0];
      end
    end
  end

  // keep the status flag and block counter on the free clock
  // A new order error in the cycle of a clearing write wins, so that no
  // error is lost.
  logic status_clear;

  assign status_clear = write_done & (access_address == ADDR_STATUS) & access_data[1];

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      order_error_flag <= 1'b0;
      block_count <= '0;
    end else begin
      if (order_error) begin
        order_error_flag <= 1'b1;
      end else if (status_clear) begin
        order_error_flag <= 1'b0;
      end
      if (block_done) begin
        block_count <= block_count + 32'd1;
      end
    end
  end

endmodule
