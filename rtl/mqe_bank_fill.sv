// Cross stage B (S4). The running remainders, counted over the row as read,
// are moved to the packed positions; they give, for each crossing level,
// whether it is filled whole or in part, and the aggressor's remainder after
// the last crossing level. The insert stage shifts the levels filled whole out.
module mqe_bank_fill
  import mqe_pkg::*;
#(
  parameter int SUM_BITS = 33 + $clog2(BOOK_LEVELS)
) (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  load,
  input  logic [31:0]                           bid_qty,
  input  logic [31:0]                           ask_qty,
  input  logic [1:0][BOOK_LEVELS-1:0]           gone,
  input  logic                                  bid_cross,
  input  logic                                  ask_cross,
  input  logic                                  band_reject,
  input  logic [1:0][BOOK_LEVELS-1:0]           own,
  input  logic [BOOK_LEVELS-1:0]                crossing,
  input  logic [SUM_BITS-1:0]                   remainder_1,
  input  logic [SUM_BITS-1:0]                   remainder_2,
  input  logic [BOOK_LEVELS-3:0][SUM_BITS-1:0]  tail_sum,
  output logic [BOOK_LEVELS-1:0]                emptied,
  output logic                                  partial,
  output logic [31:0]                           partial_fill,
  output logic [31:0]                           remainder,
  output logic                                  remainder_valid,
  output logic [BOOK_LEVELS-1:0]                report_mask,
  output logic [BOOK_LEVELS-1:0]                report_partial,
  output logic                                  bid_cross_s5,
  output logic                                  ask_cross_s5,
  output logic                                  band_reject_s5
);

  logic stage_clk;
  logic [BOOK_LEVELS+1:0][SUM_BITS-1:0] stored_left;
  logic [BOOK_LEVELS+1:0] stored_negative;
  logic [BOOK_LEVELS+1:0] stored_positive;
  logic [BOOK_LEVELS-1:0] contra_gone;
  logic [BOOK_LEVELS:0][SUM_BITS-1:0] left_over;
  logic [BOOK_LEVELS:0] negative;
  logic [BOOK_LEVELS:0] positive;
  logic [BOOK_LEVELS-1:0] whole;
  logic [BOOK_LEVELS-1:0] part;
  logic [BOOK_LEVELS-1:0] last_whole;
  logic [BOOK_LEVELS:1] last_cross;
  logic [BOOK_LEVELS-1:0] report_mask_next;
  logic [31:0] partial_fill_next;
  logic [31:0] remainder_next;
  logic remainder_valid_next;

  // Aggressor quantity left before each level of the row as read
  always_comb begin
    stored_left[0] = SUM_BITS'(bid_cross ? bid_qty : ask_qty);
    stored_left[1] = remainder_1;
    stored_left[2] = remainder_2;
    for (int i = 3; i <= BOOK_LEVELS; i++) begin
      stored_left[i] = remainder_2 - tail_sum[i - 3];
    end
    stored_left[BOOK_LEVELS + 1] = stored_left[BOOK_LEVELS];
  end

  // Signs come from compares beside the subtracts rather than from their
  // results, which keeps the zero test off the carry chain
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      stored_negative[i] = stored_left[i][SUM_BITS - 1];
      stored_positive[i] = !stored_negative[i] && (stored_left[i] != '0);
    end
    for (int i = 3; i <= BOOK_LEVELS; i++) begin
      stored_negative[i] = $signed(remainder_2) < $signed(tail_sum[i - 3]);
      stored_positive[i] = $signed(remainder_2) > $signed(tail_sum[i - 3]);
    end
    stored_negative[BOOK_LEVELS + 1] = stored_negative[BOOK_LEVELS];
    stored_positive[BOOK_LEVELS + 1] = stored_positive[BOOK_LEVELS];
  end

  // Packed level i follows stored level i, or i + 1 once the own level is passed
  assign contra_gone = bid_cross ? gone[SIDE_ASK] : gone[SIDE_BID];

  always_comb begin
    left_over[0] = stored_left[0];
    negative[0] = stored_negative[0];
    positive[0] = stored_positive[0];
    for (int i = 1; i <= BOOK_LEVELS; i++) begin
      left_over[i] = contra_gone[i - 1] ? stored_left[i + 1] : stored_left[i];
      negative[i] = contra_gone[i - 1] ? stored_negative[i + 1] : stored_negative[i];
      positive[i] = contra_gone[i - 1] ? stored_positive[i + 1] : stored_positive[i];
    end
  end

  // Whole and partial fills; the crossing levels are a prefix of the side
  always_comb begin
    for (int i = 0; i < BOOK_LEVELS; i++) begin
      whole[i] = crossing[i] && !negative[i + 1];
      part[i] = crossing[i] && positive[i] && negative[i + 1];
      last_whole[i] = crossing[i] && !negative[i] && negative[i + 1];
    end
  end

  // Aggressor remainder after the last crossing level
  always_comb begin
    for (int m = 1; m < BOOK_LEVELS; m++) begin
      last_cross[m] = crossing[m - 1] && !crossing[m];
    end
    last_cross[BOOK_LEVELS] = crossing[BOOK_LEVELS - 1];
  end

  // A level reached with nothing left selects a zero fill, which changes nothing
  always_comb begin
    remainder_next = '0;
    remainder_valid_next = 1'b0;
    partial_fill_next = '0;
    for (int m = 1; m <= BOOK_LEVELS; m++) begin
      if (last_cross[m]) begin
        remainder_next = remainder_next | left_over[m][31:0];
        remainder_valid_next = remainder_valid_next || positive[m];
      end
    end
    for (int i = 0; i < BOOK_LEVELS; i++) begin
      if (last_whole[i]) begin
        partial_fill_next = partial_fill_next | left_over[i][31:0];
      end
    end
  end

  // Report positions: fills in level order, or the purged bid and ask levels
  always_comb begin
    if (band_reject) begin
      report_mask_next = '0;
      report_mask_next[0] = own[SIDE_BID] != '0;
      report_mask_next[1] = own[SIDE_ASK] != '0;
    end else begin
      report_mask_next = whole | part;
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
    emptied <= whole;
    partial <= |last_whole;
    partial_fill <= partial_fill_next;
    remainder <= remainder_next;
    remainder_valid <= remainder_valid_next;
    report_mask <= report_mask_next;
    report_partial <= band_reject ? '0 : part;
    bid_cross_s5 <= bid_cross;
    ask_cross_s5 <= ask_cross;
    band_reject_s5 <= band_reject;
  end

endmodule
