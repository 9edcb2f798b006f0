// Field layouts, sizes and codes shared by the engine and its banks
package mqe_pkg;

  // Sizing
  localparam int BOOK_LEVELS = 4;
  localparam int BOOK_MACROS = 2 * ((BOOK_LEVELS + 1) / 2);
  localparam int BANKS = 8;
  localparam int WAYS = 4;
  localparam int TAG_BITS = 5;
  localparam int WINDOW = 32;
  localparam int BANK_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int ENGINE_SCAN_CHAINS = TOP_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS;

  // Widths
  localparam int ENTRY_BITS = 128;
  localparam int ACK_BITS = 48;
  localparam int REPORT_BITS = 128;
  localparam int RING_BITS = 48;
  localparam int ENT_BITS = TAG_BITS + 8 + ENTRY_BITS;
  localparam int RES_BITS = TAG_BITS + ACK_BITS;
  localparam int LEVEL_BITS = 64;
  localparam int ROW_BITS = 2 * BOOK_LEVELS * LEVEL_BITS;

  // Series entry
  localparam int ENTRY_SERIES_MSB = 127;
  localparam int ENTRY_SERIES_LSB = 117;
  localparam int ENTRY_FLAGS_MSB = 116;
  localparam int ENTRY_FLAGS_LSB = 112;
  localparam int ENTRY_BID_PRICE_MSB = 111;
  localparam int ENTRY_BID_PRICE_LSB = 88;
  localparam int ENTRY_BID_QTY_MSB = 87;
  localparam int ENTRY_BID_QTY_LSB = 56;
  localparam int ENTRY_ASK_PRICE_MSB = 55;
  localparam int ENTRY_ASK_PRICE_LSB = 32;
  localparam int ENTRY_ASK_QTY_MSB = 31;
  localparam int ENTRY_ASK_QTY_LSB = 0;

  typedef struct packed {
    logic [10:0] series;
    logic [4:0] flags;
    logic [23:0] bid_price;
    logic [31:0] bid_qty;
    logic [23:0] ask_price;
    logic [31:0] ask_qty;
  } entry_t;

  // Entry as the fan-out hands it to a bank
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [7:0] maker;
    entry_t entry;
  } bank_entry_t;

  // Acknowledgment
  typedef struct packed {
    logic [3:0] status;
    logic [10:0] series;
    logic prev;
    logic [31:0] filled;
  } ack_t;

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    ack_t ack;
  } bank_result_t;

  localparam logic [3:0] STATUS_ACCEPTED = 4'h0;
  localparam logic [3:0] STATUS_NOT_RESTED = 4'h1;
  localparam logic [3:0] STATUS_CANCELLED = 4'h2;
  localparam logic [3:0] STATUS_DISABLED = 4'h3;
  localparam logic [3:0] STATUS_BAD_QUOTE = 4'h4;
  localparam logic [3:0] STATUS_BAND_REJECT = 4'h5;
  localparam logic [3:0] STATUS_SET_FULL = 4'h6;

  // Fill and purge report
  typedef struct packed {
    logic [3:0] kind;
    logic [10:0] series;
    logic [7:0] maker;
    logic [7:0] contra_maker;
    logic side;
    logic [23:0] price;
    logic [31:0] quantity;
    logic [31:0] other_quantity;
    logic [2:0] index;
    logic [TAG_BITS-1:0] tag;
  } report_t;

  localparam logic [3:0] REPORT_FILL = 4'h1;
  localparam logic [3:0] REPORT_PUSH_OUT = 4'h2;
  localparam logic [3:0] REPORT_BAND_PURGE = 4'h3;

  localparam logic SIDE_BID = 1'b0;
  localparam logic SIDE_ASK = 1'b1;

  // Book level, one resting quote; empty when the quantity is zero
  typedef struct packed {
    logic [23:0] price;
    logic [31:0] qty;
    logic [7:0] maker;
  } level_t;

  // Index way, four to a set
  typedef struct packed {
    logic valid;
    logic [7:0] maker;
    logic [7:0] row;
    logic [14:0] spare;
  } way_t;

  // Ring frame
  typedef struct packed {
    logic [3:0] hop;
    logic [1:0] op;
    logic [9:0] addr;
    logic [31:0] data;
  } ring_frame_t;

  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;

  // Bank node registers
  localparam logic [9:0] BANK_REG_BAND = 10'h000;
  localparam logic [9:0] BANK_REG_SEED = 10'h001;
  localparam logic [9:0] BANK_REG_COMMIT = 10'h002;
  localparam logic [23:0] BAND_DEFAULT = 24'h000100;
  localparam logic [7:0] SEED_DEFAULT = 8'h00;

  // Top node registers: eight maker enable words, then commit
  localparam logic [9:0] TOP_REG_MAKER_EN = 10'h000;
  localparam logic [9:0] TOP_REG_COMMIT = 10'h008;

  // Index set of a (maker, series row) pair
  function automatic logic [7:0] set_hash(input logic [7:0] maker, input logic [7:0] row, input logic [7:0] seed);
    set_hash = row ^ {maker[4:0], maker[7:5]} ^ seed;
  endfunction

endpackage
