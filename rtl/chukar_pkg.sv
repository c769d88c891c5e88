// ------------------------------------------------------------------
// chukar_pkg.sv   Size parameter and shared constants
// ------------------------------------------------------------------

package chukar_pkg;

  // Size
  parameter int N_LANES      = 2;
  parameter int CHANNELS     = 4;
  parameter int BIST_ENGINES = 5;

  // Identification
  parameter logic [31:0] CHIP_ID     = 32'h43484B01;
  parameter logic [31:0] JTAG_IDCODE = 32'h1C4D0001;

  // SPI commands
  parameter logic [7:0] SPI_WRITE = 8'h02;
  parameter logic [7:0] SPI_READ  = 8'h03;

  // Address regions, word addresses
  parameter logic [15:0] SPECTRUM_BASE  = 16'h1000;
  parameter logic [15:0] HISTOGRAM_BASE = 16'h2000;

  // Global registers
  parameter logic [7:0] ADDRESS_ID             = 8'h00;
  parameter logic [7:0] ADDRESS_CTRL           = 8'h01;
  parameter logic [7:0] ADDRESS_CMD            = 8'h02;
  parameter logic [7:0] ADDRESS_STATUS         = 8'h03;
  parameter logic [7:0] ADDRESS_CAL            = 8'h04;
  parameter logic [7:0] ADDRESS_EVENTS_COUNTED = 8'h05;
  parameter logic [7:0] ADDRESS_EVENTS_DROPPED = 8'h06;

  // Channel registers at 0x10 + 16c
  parameter logic [7:0] CHANNEL_BASE       = 8'h10;
  parameter logic [3:0] OFFSET_SHAPE       = 4'h0;
  parameter logic [3:0] OFFSET_THRESHOLD   = 4'h1;
  parameter logic [3:0] OFFSET_BASELINE    = 4'h2;
  parameter logic [3:0] OFFSET_GAIN        = 4'h3;
  parameter logic [3:0] OFFSET_OFFSET      = 4'h4;
  parameter logic [3:0] OFFSET_WIN1        = 4'h5;
  parameter logic [3:0] OFFSET_WIN2        = 4'h6;
  parameter logic [3:0] OFFSET_TARGET1     = 4'h7;
  parameter logic [3:0] OFFSET_TARGET2     = 4'h8;
  parameter logic [3:0] OFFSET_FIT         = 4'h9;
  parameter logic [3:0] OFFSET_MIN_COUNT   = 4'hA;
  parameter logic [3:0] OFFSET_CENTROID1   = 4'hB;
  parameter logic [3:0] OFFSET_CENTROID2   = 4'hC;

  // Channel counters at 0x50 + 8c
  parameter logic [7:0] COUNTER_BASE        = 8'h50;
  parameter logic [2:0] OFFSET_TRIGGERS     = 3'd0;
  parameter logic [2:0] OFFSET_PILEUPS      = 3'd1;
  parameter logic [2:0] OFFSET_EVENTS       = 3'd2;
  parameter logic [2:0] OFFSET_LOST         = 3'd3;
  parameter logic [2:0] OFFSET_OVER_RANGE   = 3'd4;
  parameter logic [2:0] OFFSET_OUT_OF_RANGE = 3'd5;
  parameter logic [2:0] OFFSET_SKIPPED      = 3'd6;

  // Reset values
  parameter logic [7:0]  SHAPE_K_RESET                    = 8'd16;
  parameter logic [7:0]  SHAPE_M_RESET                    = 8'd8;
  parameter logic [2:0]  SHAPE_FAST_LENGTH_MINUS_ONE_RESET = 3'd3;
  parameter logic [15:0] GAIN_RESET                       = 16'd32768;

endpackage
