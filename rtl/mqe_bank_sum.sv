// Cross stage A (S3). The row as read is packed here, with the maker's own
// levels taken out, and registered for the fill and insert stages. Beside the
// packing, every level of the row as read is compared with the new prices
// (contra levels that cross, and the rank of each new level) and the results
// are shifted like the levels. The contra quantities, own level zeroed, are
// summed into running remainders: the first two complete and the later ones as
// partial sums that the fill stage subtracts, so that no stage holds more than
// one carry chain. The slot of the maker's way, read in S2, is captured too.
module mqe_bank_sum
  import mqe_pkg::*;
#(
  parameter int SUM_BITS = 33 + $clog2(BOOK_LEVELS)
) (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  load,
  input  logic [23:0]                           bid_price,
  input  logic [31:0]                           bid_qty,
  input  logic [23:0]                           ask_price,
  input  logic [31:0]                           ask_qty,
  input  level_t [1:0][BOOK_LEVELS-1:0]         row,
  input  logic [1:0][BOOK_LEVELS-1:0]           own,
  input  logic [1:0][BOOK_LEVELS-1:0]           gone,
  input  logic                                  bid_cross,
  input  logic                                  ask_cross,
  input  logic [WAYS-1:0][63:0]                 slot_qty,
  input  logic [1:0]                            way,
  output level_t [1:0][BOOK_LEVELS-1:0]         row_packed,
  output logic [1:0][23:0]                      removed_price,
  output logic [1:0][31:0]                      removed_qty,
  output logic [BOOK_LEVELS-1:0]                crossing,
  output logic [BOOK_LEVELS-1:0]                bid_rank,
  output logic [BOOK_LEVELS-1:0]                ask_rank,
  output logic [SUM_BITS-1:0]                   remainder_1,
  output logic [SUM_BITS-1:0]                   remainder_2,
  output logic [BOOK_LEVELS-3:0][SUM_BITS-1:0]  tail_sum,
  output logic [63:0]                           sent_qty
);

  logic stage_clk;
  level_t [1:0][BOOK_LEVELS-1:0] packed_next;
  level_t [1:0] own_level;
  logic [BOOK_LEVELS:0] bid_takes;
  logic [BOOK_LEVELS:0] ask_takes;
  logic [BOOK_LEVELS:0] bid_ranks;
  logic [BOOK_LEVELS:0] ask_ranks;
  logic [BOOK_LEVELS-1:0] crossing_next;
  logic [BOOK_LEVELS-1:0] bid_rank_next;
  logic [BOOK_LEVELS-1:0] ask_rank_next;
  logic [BOOK_LEVELS-1:0][SUM_BITS-1:0] contra_qty;
  logic [SUM_BITS-1:0] aggressor_qty;
  logic [BOOK_LEVELS-3:0][SUM_BITS-1:0] tail_sum_next;

  // Packing
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < BOOK_LEVELS - 1; i++) begin
        packed_next[s][i] = gone[s][i] ? row[s][i + 1] : row[s][i];
      end
      packed_next[s][BOOK_LEVELS - 1] = gone[s][BOOK_LEVELS - 1] ? '0 : row[s][BOOK_LEVELS - 1];
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      own_level[s] = '0;
      for (int i = 0; i < BOOK_LEVELS; i++) begin
        if (own[s][i]) begin
          own_level[s] = own_level[s] | row[s][i];
        end
      end
    end
  end

  // Price compares on the row as read
  always_comb begin
    for (int i = 0; i < BOOK_LEVELS; i++) begin
      bid_takes[i] = (row[SIDE_ASK][i].qty != 32'd0) && (row[SIDE_ASK][i].price <= bid_price);
      ask_takes[i] = (row[SIDE_BID][i].qty != 32'd0) && (row[SIDE_BID][i].price >= ask_price);
      bid_ranks[i] = (row[SIDE_BID][i].qty != 32'd0) && (row[SIDE_BID][i].price >= bid_price);
      ask_ranks[i] = (row[SIDE_ASK][i].qty != 32'd0) && (row[SIDE_ASK][i].price <= ask_price);
    end
    bid_takes[BOOK_LEVELS] = 1'b0;
    ask_takes[BOOK_LEVELS] = 1'b0;
    bid_ranks[BOOK_LEVELS] = 1'b0;
    ask_ranks[BOOK_LEVELS] = 1'b0;
  end

  // Results moved like the packed levels
  always_comb begin
    for (int i = 0; i < BOOK_LEVELS; i++) begin
      bid_rank_next[i] = gone[SIDE_BID][i] ? bid_ranks[i + 1] : bid_ranks[i];
      ask_rank_next[i] = gone[SIDE_ASK][i] ? ask_ranks[i + 1] : ask_ranks[i];
      crossing_next[i] = (bid_cross && (gone[SIDE_ASK][i] ? bid_takes[i + 1] : bid_takes[i])) || (ask_cross && (gone[SIDE_BID][i] ? ask_takes[i + 1] : ask_takes[i]));
    end
  end

  // Contra quantities in place, own level zeroed
  always_comb begin
    for (int i = 0; i < BOOK_LEVELS; i++) begin
      contra_qty[i] = '0;
      if (bid_cross && !own[SIDE_ASK][i]) begin
        contra_qty[i] = SUM_BITS'(row[SIDE_ASK][i].qty);
      end
      if (ask_cross && !own[SIDE_BID][i]) begin
        contra_qty[i] = SUM_BITS'(row[SIDE_BID][i].qty);
      end
    end
  end

  assign aggressor_qty = SUM_BITS'(bid_cross ? bid_qty : ask_qty);

  // Partial sums from level 2 on
  always_comb begin
    for (int n = 0; n <= BOOK_LEVELS - 3; n++) begin
      tail_sum_next[n] = '0;
      for (int j = 2; j <= n + 2; j++) begin
        tail_sum_next[n] = tail_sum_next[n] + contra_qty[j];
      end
    end
  end

  // Stage register
  mqe_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    row_packed <= packed_next;
    removed_price[SIDE_BID] <= own_level[SIDE_BID].price;
    removed_price[SIDE_ASK] <= own_level[SIDE_ASK].price;
    removed_qty[SIDE_BID] <= own_level[SIDE_BID].qty;
    removed_qty[SIDE_ASK] <= own_level[SIDE_ASK].qty;
    crossing <= crossing_next;
    bid_rank <= bid_rank_next;
    ask_rank <= ask_rank_next;
    remainder_1 <= aggressor_qty - contra_qty[0];
    remainder_2 <= aggressor_qty - contra_qty[0] - contra_qty[1];
    tail_sum <= tail_sum_next;
    sent_qty <= slot_qty[way];
  end

endmodule
