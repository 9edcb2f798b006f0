// Bank partition: 256 series with their index, slot store and book in ten
// single-port macros. An entry issues on alternate cycles and reads the index
// and book in S0, is matched, stripped of the maker's old quote, crossed and
// inserted in S1 to S5, writes its report record at the end of S5, answers on
// res_ from S6 and writes back in S7; the slot of its way is read in S2 and
// written in S3. Entries on one series or index set take the state of older
// entries still in flight from the pipeline registers, so the results equal
// handling the entries one at a time in arrival order.
module mqe_bank
  import mqe_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        ring_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_rst_n,
  input  logic                        ent_valid,
  output logic                        ent_ready,
  input  logic [ENT_BITS-1:0]         ent_data,
  output logic                        res_valid,
  output logic [RES_BITS-1:0]         res_data,
  output logic                        rpt_valid,
  input  logic                        rpt_ready,
  output logic [REPORT_BITS-1:0]      rpt_data,
  input  logic                        ring_in_valid,
  input  logic [RING_BITS-1:0]        ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_BITS-1:0]        ring_out_data,
  input  logic                        scan_en,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int RECORDS = 5;
  localparam int SUM_BITS = 33 + $clog2(BOOK_LEVELS);
  localparam int MACROS_PER_SIDE = BOOK_MACROS / 2;

  // Ring shadows and start-up
  logic commit_req;
  logic commit_done;
  logic [23:0] band;
  logic [7:0] seed_shadow;
  logic clearing;
  logic clear_write;
  logic [7:0] clear_address;
  logic active;
  logic [7:0] seed;

  // Input register and issue
  logic input_ready;
  logic report_valid;
  bank_result_t result_s6;
  logic head_valid;
  bank_entry_t head;
  logic [7:0] head_set;
  logic [7:0] head_row;
  logic issue;
  logic [7:1] stage_valid;
  logic forward_s3;
  logic forward_s5;
  logic forward_s7;
  logic series_s6;
  logic series_s7;
  logic record_release;
  logic record_pop;

  // Entry registers
  logic [7:0] maker_s1;
  // Flags are only stored in the slot, from the S3 register
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t quote_s1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] set_address_s1;
  entry_t quote_s3;
  logic [7:0] set_address_s3;
  logic [WAYS-1:0][16:0] set_s3;
  logic [1:0] way_s3;
  logic slot_write_s3;
  bank_entry_t entry_s5;
  logic [7:0] set_address_s5;
  logic [WAYS-1:0][16:0] set_s5;
  logic hit_s5;
  logic [3:0] status_s5;
  logic [7:0] row_s7;
  logic [7:0] set_address_s7;
  logic [WAYS-1:0][16:0] set_s7;

  // Macros
  logic read_enable;
  logic write_enable;
  logic [7:0] set_write_address;
  logic [7:0] row_write_address;
  logic [1:0][63:0] index_rdata;
  logic [WAYS-1:0][63:0] slot_qty;
  logic [BOOK_MACROS-1:0][127:0] book_rdata;

  // S1 match
  level_t [1:0][BOOK_LEVELS-1:0] row_s2;
  logic [WAYS-1:0][16:0] set_s2;
  logic hit_s2;
  logic [1:0] way_s2;
  logic set_full_s2;
  logic cancel_s2;
  logic bad_quote_s2;
  logic bid_present_s2;
  logic ask_present_s2;
  logic bid_limit_valid_s2;
  logic [23:0] bid_limit_s2;
  logic [24:0] ask_limit_s2;

  // S2 remove
  logic [WAYS-1:0][16:0] set_next;
  logic slot_write_next;
  logic [3:0] status_next;
  logic [1:0][BOOK_LEVELS-1:0] own;
  logic [1:0][BOOK_LEVELS-1:0] gone;
  logic bid_cross_s3;
  logic ask_cross_s3;
  logic band_reject_s3;

  // S3 cross A
  level_t [1:0][BOOK_LEVELS-1:0] row_packed;
  logic [1:0][23:0] removed_price;
  logic [1:0][31:0] removed_qty;
  logic [BOOK_LEVELS-1:0] cross_s4;
  logic [BOOK_LEVELS-1:0] bid_rank;
  logic [BOOK_LEVELS-1:0] ask_rank;
  logic [SUM_BITS-1:0] remainder_1;
  logic [SUM_BITS-1:0] remainder_2;
  logic [BOOK_LEVELS-3:0][SUM_BITS-1:0] tail_sum;
  logic [63:0] sent_qty;

  // S4 cross B
  logic [BOOK_LEVELS-1:0] report_mask;
  logic [BOOK_LEVELS-1:0] report_partial;
  logic [BOOK_LEVELS-1:0] emptied;
  logic partial;
  logic [31:0] partial_fill;
  logic [31:0] remainder;
  logic remainder_valid;
  logic bid_cross_s5;
  logic ask_cross_s5;
  logic band_reject_s5;

  // S5 insert and S6
  logic insert_load;
  level_t [1:0][BOOK_LEVELS-1:0] row_final;
  logic [1:0] push;

  assign scan_out = '0;

  // Register ring node
  mqe_bank_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_commit_req(commit_req),
    .core_commit_done(commit_done),
    .band(band),
    .seed(seed_shadow)
  );

  // Clear walk and commit after reset
  mqe_bank_clear u_clear (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .commit_done(commit_done),
    .seed_shadow(seed_shadow),
    .commit_req(commit_req),
    .clearing(clearing),
    .clear_write(clear_write),
    .clear_address(clear_address),
    .active(active),
    .seed(seed)
  );

  // S0 accept
  mqe_bank_input u_input (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .active(active),
    .seed(seed),
    .ent_valid(ent_valid),
    .ent_ready(input_ready),
    .ent_data(ent_data),
    .pop(issue),
    .head_valid(head_valid),
    .head(head),
    .head_set(head_set)
  );

  assign head_row = head.entry.series[10:3];

  mqe_bank_issue #(
    .RECORDS(RECORDS)
  ) u_issue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .active(active),
    .head_valid(head_valid),
    .head_row(head_row),
    .head_set(head_set),
    .row_s2(quote_s1.series[10:3]),
    .set_s2(set_address_s1),
    .row_s4(quote_s3.series[10:3]),
    .set_s4(set_address_s3),
    .row_s6(entry_s5.entry.series[10:3]),
    .set_s6(set_address_s5),
    .record_release(record_release),
    .record_pop(record_pop),
    .issue(issue),
    .stage_valid(stage_valid),
    .forward_s3(forward_s3),
    .forward_s5(forward_s5),
    .forward_s7(forward_s7),
    .series_s6(series_s6),
    .series_s7(series_s7)
  );

  mqe_bank_entry_pipe u_entry (
    .clk(core_clk),
    .scan_en(scan_en),
    .issue(issue),
    .valid_s2(stage_valid[2]),
    .valid_s4(stage_valid[4]),
    .valid_s6(stage_valid[6]),
    .zeroing(clearing),
    .head(head),
    .head_set(head_set),
    .set_next(set_next),
    .hit_next(hit_s2),
    .way_next(way_s2),
    .slot_write_next(slot_write_next),
    .status_next(status_next),
    .maker_s1(maker_s1),
    .quote_s1(quote_s1),
    .set_address_s1(set_address_s1),
    .quote_s3(quote_s3),
    .set_address_s3(set_address_s3),
    .set_s3(set_s3),
    .way_s3(way_s3),
    .slot_write_s3(slot_write_s3),
    .entry_s5(entry_s5),
    .set_address_s5(set_address_s5),
    .set_s5(set_s5),
    .hit_s5(hit_s5),
    .status_s5(status_s5),
    .row_s7(row_s7),
    .set_address_s7(set_address_s7),
    .set_s7(set_s7)
  );

  // Index and book: read on the issue phase, written in S7 or by the clear walk
  assign read_enable = issue;
  assign write_enable = stage_valid[7] || clear_write;
  assign set_write_address = clearing ? clear_address : set_address_s7;
  assign row_write_address = clearing ? clear_address : row_s7;

  for (genvar m = 0; m < 2; m++) begin : g_index
    mqe_sram_256x64 u_index (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .rd_en(read_enable),
      .wr_en(write_enable),
      .rd_addr(head_set),
      .wr_addr(set_write_address),
      .wdata({set_s7[2 * m + 1], 15'd0, set_s7[2 * m], 15'd0}),
      .rdata(index_rdata[m])
    );
  end

  for (genvar k = 0; k < BOOK_MACROS; k++) begin : g_book
    localparam int SIDE = k / MACROS_PER_SIDE;
    localparam int LOW = 2 * (k % MACROS_PER_SIDE);

    logic [127:0] book_wdata;

    assign book_wdata[63:0] = row_final[SIDE][LOW];

    if (LOW + 1 < BOOK_LEVELS) begin : g_pair
      assign book_wdata[127:64] = row_final[SIDE][LOW + 1];
    end else begin : g_single
      assign book_wdata[127:64] = '0;
    end

    mqe_sram_256x128 u_book (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .rd_en(read_enable),
      .wr_en(write_enable),
      .rd_addr(head_row),
      .wr_addr(row_write_address),
      .wdata(book_wdata),
      .rdata(book_rdata[k])
    );
  end

  // Slots: the way's macro is read in S2, on the issue phase, and written in
  // S3. An older entry of the same pair is at least two issue slots ahead, so
  // it has written its slot before this read and no slot bypass is needed.
  for (genvar w = 0; w < WAYS; w++) begin : g_slot
    logic slot_read_enable;
    logic slot_write_enable;
    // Only the quantities as sent are read back
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] slot_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    assign slot_read_enable = stage_valid[2] && hit_s2 && (way_s2 == 2'(w));
    assign slot_write_enable = stage_valid[3] && slot_write_s3 && (way_s3 == 2'(w));

    // A slot macro is enabled on under half the cycles
    mqe_sram_256x128 #(
      .CLOCK_GATE(1'b1)
    ) u_slot (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .rd_en(slot_read_enable),
      .wr_en(slot_write_enable),
      .rd_addr(set_address_s1),
      .wr_addr(set_address_s3),
      .wdata(quote_s3),
      .rdata(slot_rdata)
    );

    assign slot_qty[w] = {slot_rdata[ENTRY_BID_QTY_MSB:ENTRY_BID_QTY_LSB], slot_rdata[ENTRY_ASK_QTY_MSB:ENTRY_ASK_QTY_LSB]};
  end

  // S1 match
  mqe_bank_match u_match (
    .clk(core_clk),
    .scan_en(scan_en),
    .load(stage_valid[1]),
    .reload(stage_valid[2] && series_s6),
    .index_rdata(index_rdata),
    .book_rdata(book_rdata),
    .maker(maker_s1),
    .row_id(quote_s1.series[10:3]),
    .bid_price(quote_s1.bid_price),
    .bid_qty(quote_s1.bid_qty),
    .ask_price(quote_s1.ask_price),
    .ask_qty(quote_s1.ask_qty),
    .band(band),
    .forward_s3(forward_s3),
    .forward_s5(forward_s5),
    .forward_s7(forward_s7),
    .set_s3(set_s3),
    .set_s5(set_s5),
    .set_s7(set_s7),
    .series_s7(series_s7),
    .row_write(row_final),
    .row(row_s2),
    .set(set_s2),
    .hit(hit_s2),
    .way(way_s2),
    .set_full(set_full_s2),
    .cancel(cancel_s2),
    .bad_quote(bad_quote_s2),
    .bid_present(bid_present_s2),
    .ask_present(ask_present_s2),
    .bid_limit_valid(bid_limit_valid_s2),
    .bid_limit(bid_limit_s2),
    .ask_limit(ask_limit_s2)
  );

  // S2 remove
  mqe_bank_remove u_remove (
    .clk(core_clk),
    .scan_en(scan_en),
    .load(stage_valid[2]),
    .maker(maker_s1),
    .row_id(quote_s1.series[10:3]),
    .bid_price(quote_s1.bid_price),
    .ask_price(quote_s1.ask_price),
    .row_s6(series_s6),
    .row_write(row_final),
    .row_read(row_s2),
    .set(set_s2),
    .hit(hit_s2),
    .way(way_s2),
    .set_full(set_full_s2),
    .cancel(cancel_s2),
    .bad_quote(bad_quote_s2),
    .bid_present(bid_present_s2),
    .ask_present(ask_present_s2),
    .bid_limit_valid(bid_limit_valid_s2),
    .bid_limit(bid_limit_s2),
    .ask_limit(ask_limit_s2),
    .set_next(set_next),
    .slot_write(slot_write_next),
    .status(status_next),
    .own(own),
    .gone(gone),
    .bid_cross(bid_cross_s3),
    .ask_cross(ask_cross_s3),
    .band_reject(band_reject_s3)
  );

  // S3 cross A
  mqe_bank_sum #(
    .SUM_BITS(SUM_BITS)
  ) u_sum (
    .clk(core_clk),
    .scan_en(scan_en),
    .load(stage_valid[3]),
    .bid_price(quote_s3.bid_price),
    .bid_qty(quote_s3.bid_qty),
    .ask_price(quote_s3.ask_price),
    .ask_qty(quote_s3.ask_qty),
    .row(row_s2),
    .own(own),
    .gone(gone),
    .bid_cross(bid_cross_s3),
    .ask_cross(ask_cross_s3),
    .slot_qty(slot_qty),
    .way(way_s3),
    .row_packed(row_packed),
    .removed_price(removed_price),
    .removed_qty(removed_qty),
    .crossing(cross_s4),
    .bid_rank(bid_rank),
    .ask_rank(ask_rank),
    .remainder_1(remainder_1),
    .remainder_2(remainder_2),
    .tail_sum(tail_sum),
    .sent_qty(sent_qty)
  );

  // S4 cross B
  mqe_bank_fill #(
    .SUM_BITS(SUM_BITS)
  ) u_fill (
    .clk(core_clk),
    .scan_en(scan_en),
    .load(stage_valid[4]),
    .bid_qty(quote_s3.bid_qty),
    .ask_qty(quote_s3.ask_qty),
    .gone(gone),
    .bid_cross(bid_cross_s3),
    .ask_cross(ask_cross_s3),
    .band_reject(band_reject_s3),
    .own(own),
    .crossing(cross_s4),
    .remainder_1(remainder_1),
    .remainder_2(remainder_2),
    .tail_sum(tail_sum),
    .emptied(emptied),
    .partial(partial),
    .partial_fill(partial_fill),
    .remainder(remainder),
    .remainder_valid(remainder_valid),
    .report_mask(report_mask),
    .report_partial(report_partial),
    .bid_cross_s5(bid_cross_s5),
    .ask_cross_s5(ask_cross_s5),
    .band_reject_s5(band_reject_s5)
  );

  // S5 insert, S6 result; the row register clears while clearing, for the walk
  assign insert_load = stage_valid[5] || clearing;

  mqe_bank_insert u_insert (
    .clk(core_clk),
    .scan_en(scan_en),
    .load(insert_load),
    .zeroing(clearing),
    .entry(entry_s5),
    .status(status_s5),
    .hit(hit_s5),
    .row(row_packed),
    .emptied(emptied),
    .partial(partial),
    .partial_fill(partial_fill),
    .remainder(remainder),
    .remainder_valid(remainder_valid),
    .bid_cross(bid_cross_s5),
    .ask_cross(ask_cross_s5),
    .bid_rank(bid_rank),
    .ask_rank(ask_rank),
    .row_final(row_final),
    .result(result_s6),
    .push(push)
  );

  // The reset is synchronous, so the ready register clears one edge late; gating it
  // with the reset keeps the port from taking an entry in the first cycle of a reset
  assign ent_ready = core_rst_n && input_ready;
  assign res_valid = stage_valid[6];
  assign res_data = result_s6;
  assign rpt_valid = report_valid;

  // Reports, written whole at the end of S5
  mqe_bank_report #(
    .RECORDS(RECORDS)
  ) u_report (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(stage_valid[5]),
    .tag(entry_s5.tag),
    .series(entry_s5.entry.series),
    .maker(entry_s5.maker),
    .band(band_reject_s5),
    .bid_cross(bid_cross_s5),
    .row(row_packed),
    .removed_price(removed_price),
    .removed_qty(removed_qty),
    .sent_qty(sent_qty),
    .fill_mask(report_mask),
    .fill_partial(report_partial),
    .fill_qty(partial_fill),
    .push(push),
    .record_release(record_release),
    .record_pop(record_pop),
    .rpt_valid(report_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data)
  );

endmodule
