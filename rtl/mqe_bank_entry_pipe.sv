// Entry registers carried along the pipeline. Entries are always an even number
// of stages apart, so each register loads every other cycle and holds an entry
// for two stages (S1-S2, S3-S4, S5-S6, S7), together with its index set once
// the remove stage has decided the way. A set is kept as four way tags of 17
// bits (valid, maker, series row), the index word without its spare bits.
module mqe_bank_entry_pipe
  import mqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  issue,
  input  logic                  valid_s2,
  input  logic                  valid_s4,
  input  logic                  valid_s6,
  input  logic                  zeroing,
  input  bank_entry_t           head,
  input  logic [7:0]            head_set,
  input  logic [WAYS-1:0][16:0] set_next,
  input  logic                  hit_next,
  input  logic [1:0]            way_next,
  input  logic                  slot_write_next,
  input  logic [3:0]            status_next,
  output logic [7:0]            maker_s1,
  output entry_t                quote_s1,
  output logic [7:0]            set_address_s1,
  output entry_t                quote_s3,
  output logic [7:0]            set_address_s3,
  output logic [WAYS-1:0][16:0] set_s3,
  output logic [1:0]            way_s3,
  output logic                  slot_write_s3,
  output bank_entry_t           entry_s5,
  output logic [7:0]            set_address_s5,
  output logic [WAYS-1:0][16:0] set_s5,
  output logic                  hit_s5,
  output logic [3:0]            status_s5,
  output logic [7:0]            row_s7,
  output logic [7:0]            set_address_s7,
  output logic [WAYS-1:0][16:0] set_s7
);

  logic clk_s1;
  logic clk_s3;
  logic clk_s5;
  logic clk_s7;
  logic load_s7;
  logic hit_s3;
  logic [3:0] status_s3;
  bank_entry_t entry_s1;
  bank_entry_t entry_s3;
  logic [TAG_BITS-1:0] tag_s5;
  logic [7:0] maker_s5;
  logic [10:0] series_s5;
  logic [23:0] bid_price_s5;
  logic [31:0] bid_qty_s5;
  logic [23:0] ask_price_s5;
  logic [31:0] ask_qty_s5;

  // S1 and S2
  mqe_clock_gate u_gate_s1 (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    entry_s1 <= head;
    set_address_s1 <= head_set;
  end

  assign maker_s1 = entry_s1.maker;
  assign quote_s1 = entry_s1.entry;

  // S3 and S4
  mqe_clock_gate u_gate_s3 (
    .clk(clk),
    .enable(valid_s2),
    .test_enable(scan_en),
    .gated_clk(clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    entry_s3 <= entry_s1;
    set_address_s3 <= set_address_s1;
    set_s3 <= set_next;
    hit_s3 <= hit_next;
    way_s3 <= way_next;
    slot_write_s3 <= slot_write_next;
    status_s3 <= status_next;
  end

  assign quote_s3 = entry_s3.entry;

  // S5 and S6
  mqe_clock_gate u_gate_s5 (
    .clk(clk),
    .enable(valid_s4),
    .test_enable(scan_en),
    .gated_clk(clk_s5)
  );

  // Flags stop here, after the slot write
  always_ff @(posedge clk_s5) begin
    tag_s5 <= entry_s3.tag;
    maker_s5 <= entry_s3.maker;
    series_s5 <= entry_s3.entry.series;
    bid_price_s5 <= entry_s3.entry.bid_price;
    bid_qty_s5 <= entry_s3.entry.bid_qty;
    ask_price_s5 <= entry_s3.entry.ask_price;
    ask_qty_s5 <= entry_s3.entry.ask_qty;
    set_address_s5 <= set_address_s3;
    set_s5 <= set_s3;
    hit_s5 <= hit_s3;
    status_s5 <= status_s3;
  end

  assign entry_s5.tag = tag_s5;
  assign entry_s5.maker = maker_s5;
  assign entry_s5.entry.series = series_s5;
  assign entry_s5.entry.flags = '0;
  assign entry_s5.entry.bid_price = bid_price_s5;
  assign entry_s5.entry.bid_qty = bid_qty_s5;
  assign entry_s5.entry.ask_price = ask_price_s5;
  assign entry_s5.entry.ask_qty = ask_qty_s5;

  // S7, zero while clearing so that the clear walk writes empty sets
  assign load_s7 = valid_s6 || zeroing;

  mqe_clock_gate u_gate_s7 (
    .clk(clk),
    .enable(load_s7),
    .test_enable(scan_en),
    .gated_clk(clk_s7)
  );

  always_ff @(posedge clk_s7) begin
    row_s7 <= series_s5[10:3];
    set_address_s7 <= set_address_s5;
    set_s7 <= zeroing ? '0 : set_s5;
  end

endmodule
