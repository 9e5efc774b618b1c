// SRAM macro wrapper
module sram_macro #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,
  input  logic                     bist_active,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [$clog2(DEPTH)-1:0] bist_addr,
  input  logic [WIDTH-1:0]         bist_wdata
);

  // Select the BIST side
  logic                     macro_ce;
  logic                     macro_we;
  logic [$clog2(DEPTH)-1:0] macro_addr;
  logic [WIDTH-1:0]         macro_wdata;

  assign macro_ce = bist_active ? bist_ce : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;

  // Pick the kit macro by size
  if (WIDTH == 128 && DEPTH == 256) begin : g_256x128
    fakeram_256x128 u_macro (
      .rd_out  (rdata),
      .addr_in (macro_addr),
      .we_in   (macro_we),
      .wd_in   (macro_wdata),
      .clk     (clk),
      .ce_in   (macro_ce)
    );
  end else if (WIDTH == 64 && DEPTH == 256) begin : g_256x64
    fakeram_256x64 u_macro (
      .rd_out  (rdata),
      .addr_in (macro_addr),
      .we_in   (macro_we),
      .wd_in   (macro_wdata),
      .clk     (clk),
      .ce_in   (macro_ce)
    );
  end else if (WIDTH == 32 && DEPTH == 256) begin : g_256x32
    fakeram7_256x32 u_macro (
      .rd_out  (rdata),
      .addr_in (macro_addr),
      .we_in   (macro_we),
      .wd_in   (macro_wdata),
      .clk     (clk),
      .ce_in   (macro_ce)
    );
  end else if (WIDTH == 64 && DEPTH == 128) begin : g_128x64
    fakeram7_128x64 u_macro (
      .rd_out  (rdata),
      .addr_in (macro_addr),
      .we_in   (macro_we),
      .wd_in   (macro_wdata),
      .clk     (clk),
      .ce_in   (macro_ce)
    );
  end

endmodule
