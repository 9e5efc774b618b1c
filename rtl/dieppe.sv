// Dieppe-MCDI refiner top
module dieppe
  import dieppe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] win_tdata,
  input  logic         win_tvalid,
  output logic         win_tready,
  input  logic         win_tlast,
  input  logic         win_tuser,

  input  logic [63:0]  seed_tdata,
  input  logic         seed_tvalid,
  output logic         seed_tready,
  input  logic         seed_tlast,
  input  logic         seed_tuser,

  output logic [127:0] luma_tdata,
  output logic         luma_tvalid,
  input  logic         luma_tready,
  output logic         luma_tlast,
  output logic         luma_tuser,

  output logic [31:0]  vec_data,
  output logic         vec_valid,
  input  logic         vec_ready,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic [3:0] core_clock;
  logic       reg_clock;
  logic       core_reset_n;
  logic       east_reset_n;
  logic       reg_reset_n;

  clock_reset u_clock_reset (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .core_clock   (core_clock),
    .reg_clock    (reg_clock),
    .core_reset_n (core_reset_n),
    .east_reset_n (east_reset_n),
    .reg_reset_n  (reg_reset_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // register port and core registers
  logic [3:0]        field_windows;
  logic [7:0]        field_rows;
  logic [15:0]       intra_threshold;
  logic              bist_start;
  logic              bist_busy;
  logic              bist_done;
  logic [MACROS-1:0] bist_fail;
  logic [31:0]       bist_signature [MACROS];
  logic              refiner_idle;
  logic              block_done;
  logic              window_order_error;
  logic              seed_order_error;
  logic              refiner_order_error;
  logic              reg_ack_q;

  reg_port u_reg_port (
    .reg_clock          (reg_clock),
    .reg_reset_n        (reg_reset_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack_q),
    .reg_err            (reg_err),
    .reg_rdata          (reg_rdata),
    .core_clock         (core_clock[0]),
    .core_reset_n       (core_reset_n),
    .test_mode          (test_mode),
    .field_windows      (field_windows),
    .field_rows         (field_rows),
    .intra_threshold    (intra_threshold),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_signature     (bist_signature),
    .idle               (refiner_idle),
    .block_done         (block_done),
    .order_error        (window_order_error | seed_order_error | refiner_order_error)
  );

  assign reg_ack = reg_ack_q & reg_reset_n;

  // memory BIST
  logic                  bist_active;
  logic [MACROS-1:0]     bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic [127:0]          bist_wdata;
  logic [127:0]          bist_rdata [MACROS];

  mbist u_mbist (
    .core_clock   (core_clock[0]),
    .core_reset_n (core_reset_n),
    .test_mode    (test_mode),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .signature    (bist_signature),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (bist_rdata)
  );

  // window loads
  logic [1:0]   window_full;
  logic [1:0]   window_parity;
  logic [1:0]   window_field_start;
  logic         window_release;
  logic         window_read_buffer;
  logic         window_write_enable;
  logic         window_write_buffer;
  logic         window_write_field;
  logic         window_write_bank;
  logic [7:0]   window_write_address;
  logic [127:0] window_write_data;
  logic         stripe_write_enable;
  logic [7:0]   stripe_write_address;
  logic [63:0]  stripe_write_data;
  logic         win_tready_q;

  window_load u_window_load (
    .core_clock           (core_clock[0]),
    .core_reset_n         (core_reset_n),
    .test_mode            (test_mode),
    .hold                 (bist_busy),
    .win_tdata            (win_tdata),
    .win_tvalid           (win_tvalid),
    .win_tready           (win_tready_q),
    .win_tlast            (win_tlast),
    .win_tuser            (win_tuser),
    .window_full          (window_full),
    .window_parity        (window_parity),
    .window_field_start   (window_field_start),
    .window_release       (window_release),
    .window_write_enable  (window_write_enable),
    .window_write_buffer  (window_write_buffer),
    .window_write_field   (window_write_field),
    .window_write_bank    (window_write_bank),
    .window_write_address (window_write_address),
    .window_write_data    (window_write_data),
    .stripe_write_enable  (stripe_write_enable),
    .stripe_write_address (stripe_write_address),
    .stripe_write_data    (stripe_write_data),
    .order_error          (window_order_error)
  );

  assign win_tready = win_tready_q & core_reset_n;

  // seed loads
  logic        seed_write_enable;
  logic [6:0]  seed_write_address;
  logic [63:0] seed_write_data;
  logic [15:0] seed_written_count;
  logic [15:0] seed_freed_count;
  logic        seed_read_enable;
  logic [6:0]  seed_read_address;
  logic [63:0] seed_read_data;
  logic        seed_tready_q;

  seed_load u_seed_load (
    .core_clock         (core_clock[0]),
    .core_reset_n       (core_reset_n),
    .test_mode          (test_mode),
    .hold               (bist_busy),
    .field_windows      (field_windows),
    .seed_tdata         (seed_tdata),
    .seed_tvalid        (seed_tvalid),
    .seed_tready        (seed_tready_q),
    .seed_tlast         (seed_tlast),
    .seed_tuser         (seed_tuser),
    .port_busy          (seed_read_enable),
    .seed_write_enable  (seed_write_enable),
    .seed_write_address (seed_write_address),
    .seed_write_data    (seed_write_data),
    .seed_written_count (seed_written_count),
    .seed_freed_count   (seed_freed_count),
    .order_error        (seed_order_error)
  );

  assign seed_tready = seed_tready_q & core_reset_n;

  // candidate loop
  logic [3:0]   window_read_enable;
  logic [7:0]   window_read_address [4];
  logic [127:0] window_read_data [4];
  logic         stripe_read_enable;
  logic [7:0]   stripe_read_address;
  logic [63:0]  stripe_read_data;
  logic [1:0]   vector_enable;
  logic [1:0]   vector_write;
  logic [7:0]   vector_address [2];
  logic [31:0]  vector_write_data [2];
  logic [31:0]  vector_read_data [2];
  logic         luma_block_valid;
  logic         luma_block_ready;
  logic [255:0] luma_block_data;
  logic         luma_block_first;
  logic         luma_block_row_end;
  logic         vec_block_valid;
  logic         vec_block_ready;
  logic [31:0]  vec_block_data;

  refiner u_refiner (
    .core_clock          (core_clock[0]),
    .core_reset_n        (core_reset_n),
    .test_mode           (test_mode),
    .hold                (bist_busy),
    .field_windows       (field_windows),
    .field_rows          (field_rows),
    .intra_threshold     (intra_threshold),
    .window_full         (window_full),
    .window_parity       (window_parity),
    .window_field_start  (window_field_start),
    .window_release      (window_release),
    .window_read_buffer  (window_read_buffer),
    .window_read_enable  (window_read_enable),
    .window_read_address (window_read_address),
    .window_read_data    (window_read_data),
    .stripe_read_enable  (stripe_read_enable),
    .stripe_read_address (stripe_read_address),
    .stripe_read_data    (stripe_read_data),
    .seed_read_enable    (seed_read_enable),
    .seed_read_address   (seed_read_address),
    .seed_read_data      (seed_read_data),
    .seed_written_count  (seed_written_count),
    .seed_freed_count    (seed_freed_count),
    .vector_enable       (vector_enable),
    .vector_write        (vector_write),
    .vector_address      (vector_address),
    .vector_write_data   (vector_write_data),
    .vector_read_data    (vector_read_data),
    .luma_block_valid    (luma_block_valid),
    .luma_block_ready    (luma_block_ready),
    .luma_block_data     (luma_block_data),
    .luma_block_first    (luma_block_first),
    .luma_block_row_end  (luma_block_row_end),
    .vec_block_valid     (vec_block_valid),
    .vec_block_ready     (vec_block_ready),
    .vec_block_data      (vec_block_data),
    .idle                (refiner_idle),
    .block_done          (block_done),
    .order_error         (refiner_order_error)
  );

  // output streams
  logic luma_tvalid_q;
  logic vec_valid_q;

  luma_out u_luma_out (
    .core_clock   (core_clock[0]),
    .core_reset_n (core_reset_n),
    .test_mode    (test_mode),
    .block_valid  (luma_block_valid),
    .block_ready  (luma_block_ready),
    .block_data   (luma_block_data),
    .block_first  (luma_block_first),
    .block_row_end(luma_block_row_end),
    .luma_tdata   (luma_tdata),
    .luma_tvalid  (luma_tvalid_q),
    .luma_tready  (luma_tready),
    .luma_tlast   (luma_tlast),
    .luma_tuser   (luma_tuser)
  );

  assign luma_tvalid = luma_tvalid_q & east_reset_n;

  vector_out u_vector_out (
    .core_clock   (core_clock[0]),
    .core_reset_n (core_reset_n),
    .test_mode    (test_mode),
    .block_valid  (vec_block_valid),
    .block_ready  (vec_block_ready),
    .block_data   (vec_block_data),
    .vec_data     (vec_data),
    .vec_valid    (vec_valid_q),
    .vec_ready    (vec_ready)
  );

  assign vec_valid = vec_valid_q & east_reset_n;

  // window macros: index 4f + 2b + k
  // A write wins the port. window_load writes only a buffer that is not
  // full and the refiner reads only a full one, so they never meet, but
  // the read pointer already names a buffer while its first load is written.
  logic [127:0] window_macro_data [8];

  for (genvar index = 0; index < 8; index++) begin : g_window
    localparam int FIELD = index / 4;
    localparam int BUFFER = (index / 2) % 2;
    localparam int BANK = index % 2;
    logic read_side;
    logic write_hit;
    assign read_side = (window_read_buffer == BUFFER[0]);
    assign write_hit = window_write_enable
                     & (window_write_buffer == BUFFER[0])
                     & (window_write_field == FIELD[0])
                     & (window_write_bank == BANK[0]);

    sram_macro #(.WIDTH(128), .DEPTH(256)) u_sram (
      .clk         (core_clock[0]),
      .ce          (write_hit | (read_side & window_read_enable[2 * FIELD + BANK])),
      .we          (write_hit),
      .addr        (write_hit ? window_write_address : window_read_address[2 * FIELD + BANK]),
      .wdata       (window_write_data),
      .rdata       (window_macro_data[index]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce[index]),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    assign bist_rdata[index] = window_macro_data[index];
  end

  for (genvar port = 0; port < 4; port++) begin : g_window_read
    localparam int FIELD = port / 2;
    localparam int BANK = port % 2;
    assign window_read_data[port] = window_read_buffer
                                  ? window_macro_data[4 * FIELD + 2 + BANK]
                                  : window_macro_data[4 * FIELD + BANK];
  end

  // stripe macros: index 8 + b
  logic [63:0] stripe_macro_data [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_stripe
    logic read_side;
    logic write_hit;
    assign read_side = (window_read_buffer == buffer[0]);
    assign write_hit = stripe_write_enable & (window_write_buffer == buffer[0]);

    sram_macro #(.WIDTH(64), .DEPTH(256)) u_sram (
      .clk         (core_clock[0]),
      .ce          (write_hit | (read_side & stripe_read_enable)),
      .we          (write_hit),
      .addr        (write_hit ? stripe_write_address : stripe_read_address),
      .wdata       (stripe_write_data),
      .rdata       (stripe_macro_data[buffer]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce[8 + buffer]),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata[63:0])
    );

    assign bist_rdata[8 + buffer] = {64'b0, stripe_macro_data[buffer]};
  end

  assign stripe_read_data = window_read_buffer ? stripe_macro_data[1] : stripe_macro_data[0];

  // vector macros: index 10 + r
  for (genvar row = 0; row < 2; row++) begin : g_vector
    sram_macro #(.WIDTH(32), .DEPTH(256)) u_sram (
      .clk         (core_clock[0]),
      .ce          (vector_enable[row]),
      .we          (vector_write[row]),
      .addr        (vector_address[row]),
      .wdata       (vector_write_data[row]),
      .rdata       (vector_read_data[row]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce[10 + row]),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata[31:0])
    );

    assign bist_rdata[10 + row] = {96'b0, vector_read_data[row]};
  end

  // seed macro: the refiner's read wins the port
  sram_macro #(.WIDTH(64), .DEPTH(128)) u_seed_sram (
    .clk         (core_clock[0]),
    .ce          (seed_read_enable | seed_write_enable),
    .we          (~seed_read_enable & seed_write_enable),
    .addr        (seed_read_enable ? seed_read_address : seed_write_address),
    .wdata       (seed_write_data),
    .rdata       (seed_read_data),
    .bist_active (bist_active),
    .bist_ce     (bist_ce[12]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[6:0]),
    .bist_wdata  (bist_wdata[63:0])
  );

  assign bist_rdata[12] = {64'b0, seed_read_data};

endmodule
