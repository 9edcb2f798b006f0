// Insert stage (S5). The levels filled whole leave the contra side, the partly
// filled level keeps what is left of it, and each present side with a
// remainder is inserted after every level of equal or better price, counted on
// the side as it stands after the fills. All of it is one select per level
// over the packed row. A full side pushes out its worst level; a remainder
// that would rank last on a full side does not rest. The final row and the
// acknowledgment are registered in S6, which is also the bypass source.
module mqe_bank_insert
  import mqe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  load,
  input  logic                                  zeroing,
  input  bank_entry_t                           entry,
  input  logic [3:0]                            status,
  input  logic                                  hit,
  input  level_t [1:0][BOOK_LEVELS-1:0]         row,
  input  logic [BOOK_LEVELS-1:0]                emptied,
  input  logic                                  partial,
  input  logic [31:0]                           partial_fill,
  input  logic [31:0]                           remainder,
  input  logic                                  remainder_valid,
  input  logic                                  bid_cross,
  input  logic                                  ask_cross,
  input  logic [BOOK_LEVELS-1:0]                bid_rank,
  input  logic [BOOK_LEVELS-1:0]                ask_rank,
  output level_t [1:0][BOOK_LEVELS-1:0]         row_final,
  output bank_result_t                          result,
  output logic [1:0]                            push
);

  logic stage_clk;
  logic accept;
  logic [BOOK_LEVELS:0] shift_select;
  logic [1:0][BOOK_LEVELS:0] side_shift;
  logic [1:0] contra;
  logic [1:0] aggressor;
  logic [1:0][BOOK_LEVELS-1:0] rank;
  logic [1:0][BOOK_LEVELS-1:0] rank_after;
  logic [1:0][23:0] price;
  logic [1:0][31:0] qty;
  logic [1:0] side_full;
  logic [1:0] rests;
  logic [1:0] not_rested;
  logic [1:0] insert;
  level_t [1:0] new_level;
  level_t [1:0][BOOK_LEVELS-1:0] row_next;
  level_t [BOOK_LEVELS-1:0] contra_row;
  logic [31:0] contra_head_qty;
  logic [31:0] left;
  logic [31:0] aggressor_qty;
  logic [31:0] filled;
  logic [3:0] status_next;
  ack_t ack;

  assign accept = status == STATUS_ACCEPTED;
  assign contra[SIDE_BID] = ask_cross;
  assign contra[SIDE_ASK] = bid_cross;
  assign aggressor[SIDE_BID] = bid_cross;
  assign aggressor[SIDE_ASK] = ask_cross;
  assign rank[SIDE_BID] = bid_rank;
  assign rank[SIDE_ASK] = ask_rank;
  assign price[SIDE_BID] = entry.entry.bid_price;
  assign price[SIDE_ASK] = entry.entry.ask_price;
  assign qty[SIDE_BID] = entry.entry.bid_qty;
  assign qty[SIDE_ASK] = entry.entry.ask_qty;

  // Shift of the contra side by the levels filled whole
  always_comb begin
    shift_select[0] = !emptied[0];
    for (int m = 1; m < BOOK_LEVELS; m++) begin
      shift_select[m] = emptied[m - 1] && !emptied[m];
    end
    shift_select[BOOK_LEVELS] = emptied[BOOK_LEVELS - 1];
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_shift[s] = contra[s] ? shift_select : (BOOK_LEVELS + 1)'(1);
    end
  end

  // Rank on the side after the fills
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < BOOK_LEVELS; j++) begin
        rank_after[s][j] = 1'b0;
        for (int m = 0; j + m < BOOK_LEVELS; m++) begin
          rank_after[s][j] = rank_after[s][j] || (side_shift[s][m] && rank[s][j + m]);
        end
      end
    end
  end

  // Insert decision per side; only a side that kept all its levels is full
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_full[s] = side_shift[s][0] && (row[s][BOOK_LEVELS - 1].qty != 32'd0);
      rests[s] = accept && (qty[s] != 32'd0) && (!aggressor[s] || remainder_valid);
      not_rested[s] = rests[s] && rank_after[s][BOOK_LEVELS - 1];
      insert[s] = rests[s] && !rank_after[s][BOOK_LEVELS - 1];
      push[s] = insert[s] && side_full[s];
      new_level[s].price = price[s];
      new_level[s].qty = aggressor[s] ? remainder : qty[s];
      new_level[s].maker = entry.maker;
    end
  end

  // Partly filled level, at the head of the contra side after the shift
  assign contra_row = bid_cross ? row[SIDE_ASK] : row[SIDE_BID];

  always_comb begin
    contra_head_qty = '0;
    for (int m = 0; m < BOOK_LEVELS; m++) begin
      if (shift_select[m]) begin
        contra_head_qty = contra_head_qty | contra_row[m].qty;
      end
    end
  end

  assign left = contra_head_qty - partial_fill;

  // One select per level: a packed level shifted by the fills, the level
  // before it when the new one goes in ahead, or the new level. Every select
  // is low while zeroing, so the row clears.
  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar j = 0; j < BOOK_LEVELS; j++) begin : g_level
      logic keep;
      logic put_new;
      logic take_previous;
      logic [BOOK_LEVELS-1:0] source;
      level_t chosen;

      assign keep = !zeroing && (!insert[s] || rank_after[s][j]);

      if (j == 0) begin : g_head
        assign put_new = !zeroing && insert[s] && !rank_after[s][0];
        assign take_previous = 1'b0;
      end else begin : g_tail
        assign put_new = !zeroing && insert[s] && !rank_after[s][j] && rank_after[s][j - 1];
        assign take_previous = !zeroing && insert[s] && !rank_after[s][j - 1];
      end

      always_comb begin
        for (int x = 0; x < BOOK_LEVELS; x++) begin
          source[x] = 1'b0;
          if (x >= j) begin
            source[x] = source[x] || (keep && side_shift[s][x - j]);
          end
          if (x + 1 >= j) begin
            source[x] = source[x] || (take_previous && side_shift[s][x + 1 - j]);
          end
        end
      end

      always_comb begin
        chosen = put_new ? new_level[s] : '0;
        for (int x = 0; x < BOOK_LEVELS; x++) begin
          if (source[x]) begin
            chosen = chosen | row[s][x];
          end
        end
      end

      if (j == 0) begin : g_left
        always_comb begin
          row_next[s][0] = chosen;
          if (partial && contra[s] && !zeroing) begin
            row_next[s][0].qty = left;
          end
        end
      end else begin : g_copy
        assign row_next[s][j] = chosen;
      end
    end
  end

  // Acknowledgment
  assign aggressor_qty = bid_cross ? entry.entry.bid_qty : entry.entry.ask_qty;
  assign filled = (bid_cross || ask_cross) ? aggressor_qty - (remainder_valid ? remainder : 32'd0) : 32'd0;
  assign status_next = (accept && (not_rested != 2'b00)) ? STATUS_NOT_RESTED : status;

  assign ack.status = status_next;
  assign ack.series = entry.entry.series;
  assign ack.prev = hit;
  assign ack.filled = filled;

  // Stage register
  mqe_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    row_final <= row_next;
    result.tag <= entry.tag;
    result.ack <= ack;
  end

endmodule
