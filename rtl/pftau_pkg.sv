// Sizes, formats and register defaults of the tau finder
package pftau_pkg;

  // Sizing
  localparam int TRACKS = 24;
  localparam int CLUSTERS = 20;
  localparam int SEEDS = 6;
  localparam int SLOTS = TRACKS + CLUSTERS;
  localparam int PERIOD = TRACKS + CLUSTERS + 8;

  // Object fields
  localparam int PT_BITS = 14;
  localparam int COORD_BITS = 10;
  localparam int DR2_BITS = 12;
  localparam int SUM_BITS = 16;
  localparam int INDEX_BITS = 5;

  // Stream word fields
  localparam int WORD_BITS = 64;
  localparam int WORD_PT_LSB = 0;
  localparam int WORD_ETA_LSB = 14;
  localparam int WORD_PHI_LSB = 24;
  localparam int WORD_NULL_BIT = 63;

  // Schedule, in cycles after the start pulse (cycle 0)
  localparam int PLAY_FIRST = 3;
  localparam int LINK_FIRST_PAIR = CLUSTERS + 4;
  localparam int NEUTRAL_FIRST = CLUSTERS + 21;
  localparam int SEED_FIRST_ROUND = TRACKS + 3;
  localparam int CONE_FIRST_READ = 40;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SEED_PT_MIN = 8'h02;
  localparam logic [7:0] ADDR_LINK_DR2_MAX = 8'h03;
  localparam logic [7:0] ADDR_LINK_WIN_LO = 8'h04;
  localparam logic [7:0] ADDR_LINK_WIN_HI = 8'h05;
  localparam logic [7:0] ADDR_ISO_DR2 = 8'h06;
  localparam logic [7:0] ADDR_CONE_DR2 = 8'h10;

  localparam logic [15:0] ID_VALUE = 16'h7A51;
  localparam logic [13:0] SEED_PT_MIN_RESET = 14'd20;
  localparam logic [11:0] LINK_DR2_MAX_RESET = 12'd100;
  localparam logic [7:0] LINK_WIN_LO_RESET = 8'd8;
  localparam logic [7:0] LINK_WIN_HI_RESET = 8'd32;
  localparam logic [11:0] ISO_DR2_RESET = 12'd900;

  // Signal cone by seed pT bin (idx = min(pT >> 5, 15), 8 GeV a bin)
  localparam logic [11:0] CONE_DR2_RESET [16] = '{
    12'd400, 12'd324, 12'd256, 12'd196, 12'd169, 12'd144, 12'd121, 12'd100,
    12'd100, 12'd81, 12'd81, 12'd64, 12'd64, 12'd64, 12'd49, 12'd49
  };

endpackage
