// Match stage (S1). The index set comes from the macros, or from the youngest
// older entry in flight on the same set (S3, then S5, then S7), and is searched
// for the maker's way or else the lowest free way. The book row is taken from
// the macros, or from the write register when the entry three issue slots
// ahead writes this series now. The row register also reloads at the end of
// S2 from the write register when the entry two slots ahead is on the series,
// so that S3 finds the bypassed row in it. The quote checks and band limits
// that the remove stage needs are worked out here from the entry alone.
module mqe_bank_match
  import mqe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 load,
  input  logic                                 reload,
  input  logic [1:0][63:0]                     index_rdata,
  input  logic [BOOK_MACROS-1:0][127:0]        book_rdata,
  input  logic [7:0]                           maker,
  input  logic [7:0]                           row_id,
  input  logic [23:0]                          bid_price,
  input  logic [31:0]                          bid_qty,
  input  logic [23:0]                          ask_price,
  input  logic [31:0]                          ask_qty,
  input  logic [23:0]                          band,
  input  logic                                 forward_s3,
  input  logic                                 forward_s5,
  input  logic                                 forward_s7,
  input  logic [WAYS-1:0][16:0]                set_s3,
  input  logic [WAYS-1:0][16:0]                set_s5,
  input  logic [WAYS-1:0][16:0]                set_s7,
  input  logic                                 series_s7,
  input  level_t [1:0][BOOK_LEVELS-1:0]        row_write,
  output level_t [1:0][BOOK_LEVELS-1:0]        row,
  output logic [WAYS-1:0][16:0]                set,
  output logic                                 hit,
  output logic [1:0]                           way,
  output logic                                 set_full,
  output logic                                 cancel,
  output logic                                 bad_quote,
  output logic                                 bid_present,
  output logic                                 ask_present,
  output logic                                 bid_limit_valid,
  output logic [23:0]                          bid_limit,
  output logic [24:0]                          ask_limit
);

  localparam int MACROS_PER_SIDE = BOOK_MACROS / 2;

  logic stage_clk;
  logic row_clk;
  logic row_load;
  logic [WAYS-1:0][16:0] stored_set;
  logic [WAYS-1:0][16:0] current_set;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_free;
  logic [1:0] way_next;
  level_t [1:0][BOOK_LEVELS-1:0] stored_row;
  logic bid_present_next;
  logic ask_present_next;
  logic [24:0] bid_difference;

  // Index set, upper 17 bits of each way word
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      stored_set[w] = index_rdata[w / 2][32 * (w % 2) + 15 +: 17];
    end
  end

  always_comb begin
    if (forward_s3) begin
      current_set = set_s3;
    end else if (forward_s5) begin
      current_set = set_s5;
    end else if (forward_s7) begin
      current_set = set_s7;
    end else begin
      current_set = stored_set;
    end
  end

  // Way search
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = current_set[w][16] && (current_set[w][15:0] == {maker, row_id});
      way_free[w] = !current_set[w][16];
    end
  end

  always_comb begin
    way_next = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_free[w]) begin
        way_next = 2'(w);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        way_next = 2'(w);
      end
    end
  end

  // Book row
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < BOOK_LEVELS; i++) begin
        stored_row[s][i] = book_rdata[s * MACROS_PER_SIDE + i / 2][64 * (i % 2) +: 64];
      end
    end
  end

  // Quote checks and band limits
  assign bid_present_next = bid_qty != 32'd0;
  assign ask_present_next = ask_qty != 32'd0;
  assign bid_difference = {1'b0, bid_price} - {1'b0, band};

  // Stage register
  mqe_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  assign row_load = load || reload;

  mqe_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= (load && !series_s7) ? stored_row : row_write;
  end

  always_ff @(posedge stage_clk) begin
    set <= current_set;
    hit <= |way_hit;
    way <= way_next;
    set_full <= !(|way_hit) && !(|way_free);
    cancel <= !bid_present_next && !ask_present_next;
    bad_quote <= bid_present_next && ask_present_next && (bid_price >= ask_price);
    bid_present <= bid_present_next;
    ask_present <= ask_present_next;
    bid_limit_valid <= !bid_difference[24];
    bid_limit <= bid_difference[23:0];
    ask_limit <= {1'b0, ask_price} + {1'b0, band};
  end

endmodule
