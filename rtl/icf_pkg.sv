package icf_pkg;

  // sizing
  localparam int WAYS = 8;
  localparam int PARTITIONS = 8;
  localparam int SLOTS = 4;
  localparam int TABLE_ENTRIES = 16;

  // address split
  localparam int ADDR_W = 48;
  localparam int OFFSET_W = 7;
  localparam int LINE_W = ADDR_W - OFFSET_W;
  localparam int SETS = 256 / WAYS;
  localparam int SET_W = $clog2(SETS);
  localparam int TAG_W = LINE_W - SET_W;
  localparam int WAY_W = $clog2(WAYS);

  // memories
  localparam int DATA_MACROS = 16;
  localparam int TAG_MACROS = 8;
  localparam int DATA_WORD_W = 256;
  localparam int DATA_ADDR_W = 6;
  localparam int TAG_WORD_W = 46;
  localparam int TAG_ADDR_W = 5;
  localparam int TAG_VALID_BIT = 36;
  localparam int TAG_PARITY_LSB = 40;
  localparam int MACRO_SETS = 1 << TAG_ADDR_W;
  localparam int BANKS = SETS / MACRO_SETS;
  localparam int PAIRS = DATA_MACROS / 2;
  localparam int ROWS = 2;
  localparam int ROW_PAIRS = DATA_MACROS / (2 * ROWS);

  // ports
  localparam int HALF_W = 512;
  localparam int BEAT_W = 256;
  localparam int CHAINS_PER_PARTITION = 8;
  localparam int TOP_CLK_CHAINS = 8;
  localparam int SCAN_PORTS = PARTITIONS * CHAINS_PER_PARTITION + TOP_CLK_CHAINS + 1;

endpackage
