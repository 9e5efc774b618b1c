// Dieppe-MCDI parameters
package dieppe_pkg;

  // match lanes: 16 or 8
  localparam int LANES = 16;

  // candidate clamp, quarter units
  localparam int VX_LIMIT = 252;
  localparam int VY_LIMIT = 52;

  // window load layout, in beats
  localparam int WINDOW_TILES = 512;
  localparam int STRIPE_BEATS = 54;
  localparam int LOAD_BEATS = 1 + 2 * WINDOW_TILES + STRIPE_BEATS;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_FIELD_SIZE = 8'h04;
  localparam logic [7:0] ADDR_INTRA_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_BLOCK_COUNT = 8'h07;
  localparam logic [7:0] ADDR_BIST_CONTROL = 8'h08;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h09;
  localparam logic [7:0] ADDR_BIST_SIGNATURE = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4449;
  localparam logic [31:0] FIELD_SIZE_RESET = 32'h0000_870F;
  localparam logic [31:0] INTRA_THRESHOLD_RESET = 32'h0000_0300;

  // memory BIST
  localparam int MACROS = 13;
  localparam logic [127:0] BIST_BACKGROUND = 128'h0F0F0F0F_33333333_55555555_00FF00FF;
  localparam logic [31:0] MISR_POLYNOMIAL = 32'h04C1_1DB7;

endpackage
