// Remove stage (S2). The book row comes from the match register, or from the
// S6 register of the entry two issue slots ahead on the same series; to keep
// that select narrow, the maker's levels are found in both rows and only the
// flags and the two best prices of each side are selected. The side is packed
// in S3. The band is checked against the contra best after that removal, the
// crossing side is found, and the entry's outcome and its way in the set are
// decided here, so that later entries can take the set from S3 on.
module mqe_bank_remove
  import mqe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 load,
  input  logic [7:0]                           maker,
  input  logic [7:0]                           row_id,
  input  logic [23:0]                          bid_price,
  input  logic [23:0]                          ask_price,
  input  logic                                 row_s6,
  input  level_t [1:0][BOOK_LEVELS-1:0]        row_write,
  input  level_t [1:0][BOOK_LEVELS-1:0]        row_read,
  input  logic [WAYS-1:0][16:0]                set,
  input  logic                                 hit,
  input  logic [1:0]                           way,
  input  logic                                 set_full,
  input  logic                                 cancel,
  input  logic                                 bad_quote,
  input  logic                                 bid_present,
  input  logic                                 ask_present,
  input  logic                                 bid_limit_valid,
  input  logic [23:0]                          bid_limit,
  input  logic [24:0]                          ask_limit,
  output logic [WAYS-1:0][16:0]                set_next,
  output logic                                 slot_write,
  output logic [3:0]                           status,
  output logic [1:0][BOOK_LEVELS-1:0]          own,
  output logic [1:0][BOOK_LEVELS-1:0]          gone,
  output logic                                 bid_cross,
  output logic                                 ask_cross,
  output logic                                 band_reject
);

  logic stage_clk;
  logic [1:0][BOOK_LEVELS-1:0] own_read;
  logic [1:0][BOOK_LEVELS-1:0] own_write;
  logic [1:0][1:0] present_read;
  logic [1:0][1:0] present_write;
  logic [1:0][1:0] present;
  logic [1:0][1:0][23:0] best_price;
  logic [1:0][BOOK_LEVELS-1:0] own_next;
  logic [1:0][BOOK_LEVELS-1:0] behind_own;
  logic [1:0] best_present;
  logic [1:0] bid_limit_above;
  logic [1:0] ask_limit_below;
  logic [1:0] bid_reaches;
  logic [1:0] ask_reaches;
  logic unchanged;
  logic bid_band;
  logic ask_band;
  logic checks_pass;
  logic reject;
  logic accept;
  logic bid_cross_next;
  logic ask_cross_next;
  logic [16:0] new_way;

  assign unchanged = !cancel && (bad_quote || set_full);

  // Maker's own levels, at most one a side
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < BOOK_LEVELS; i++) begin
        own_read[s][i] = (row_read[s][i].qty != 32'd0) && (row_read[s][i].maker == maker);
        own_write[s][i] = (row_write[s][i].qty != 32'd0) && (row_write[s][i].maker == maker);
      end
      for (int i = 0; i < 2; i++) begin
        present_read[s][i] = row_read[s][i].qty != 32'd0;
        present_write[s][i] = row_write[s][i].qty != 32'd0;
      end
    end
  end

  // Bypass select
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      own_next[s] = row_s6 ? own_write[s] : own_read[s];
      present[s] = row_s6 ? present_write[s] : present_read[s];
      for (int i = 0; i < 2; i++) begin
        best_price[s][i] = row_s6 ? row_write[s][i].price : row_read[s][i].price;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      behind_own[s][0] = own_next[s][0];
      for (int i = 1; i < BOOK_LEVELS; i++) begin
        behind_own[s][i] = behind_own[s][i - 1] || own_next[s][i];
      end
    end
  end

  // Contra best after removal is level 0, or level 1 when level 0 was own
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      best_present[s] = own_next[s][0] ? present[s][1] : present[s][0];
    end
    for (int i = 0; i < 2; i++) begin
      bid_limit_above[i] = bid_limit > best_price[SIDE_ASK][i];
      ask_limit_below[i] = ask_limit < {1'b0, best_price[SIDE_BID][i]};
      bid_reaches[i] = bid_price >= best_price[SIDE_ASK][i];
      ask_reaches[i] = ask_price <= best_price[SIDE_BID][i];
    end
  end

  // Band
  assign bid_band = bid_present && best_present[SIDE_ASK] && bid_limit_valid && bid_limit_above[own_next[SIDE_ASK][0]];
  assign ask_band = ask_present && best_present[SIDE_BID] && ask_limit_below[own_next[SIDE_BID][0]];
  assign checks_pass = !cancel && !bad_quote && !set_full;
  assign reject = checks_pass && (bid_band || ask_band);
  assign accept = checks_pass && !bid_band && !ask_band;

  // Crossing side, at most one
  assign bid_cross_next = accept && bid_present && best_present[SIDE_ASK] && bid_reaches[own_next[SIDE_ASK][0]];
  assign ask_cross_next = accept && ask_present && best_present[SIDE_BID] && ask_reaches[own_next[SIDE_BID][0]];

  // Way update
  assign new_way = {1'b1, maker, row_id};

  always_comb begin
    set_next = set;
    if ((cancel || reject) && hit) begin
      set_next[way] = '0;
    end
    if (accept) begin
      set_next[way] = new_way;
    end
  end

  assign slot_write = accept;

  always_comb begin
    if (cancel) begin
      status = STATUS_CANCELLED;
    end else if (bad_quote) begin
      status = STATUS_BAD_QUOTE;
    end else if (set_full) begin
      status = STATUS_SET_FULL;
    end else if (reject) begin
      status = STATUS_BAND_REJECT;
    end else begin
      status = STATUS_ACCEPTED;
    end
  end

  // Stage register; an unchanged row keeps its own levels
  mqe_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    own <= unchanged ? '0 : own_next;
    gone <= unchanged ? '0 : behind_own;
    bid_cross <= bid_cross_next;
    ask_cross <= ask_cross_next;
    band_reject <= reject;
  end

endmodule
