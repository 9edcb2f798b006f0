// Report queue. Every issued entry reserves one record, which can hold all the
// reports one entry can make, and the insert stage writes it whole in one
// cycle: the contra levels as they stood before the fills (or the purged bid
// and ask levels and their sent quantities after a band rejection), then the
// worst level of each side as a push-out. An entry without reports frees its
// reservation there instead. Records are read in order, one report a cycle
// into the output register; the partly filled level's remaining quantity is
// worked out as it is read.
module mqe_bank_report
  import mqe_pkg::*;
#(
  parameter int RECORDS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             write,
  input  logic [TAG_BITS-1:0]              tag,
  input  logic [10:0]                      series,
  input  logic [7:0]                       maker,
  input  logic                             band,
  input  logic                             bid_cross,
  input  level_t [1:0][BOOK_LEVELS-1:0]    row,
  input  logic [1:0][23:0]                 removed_price,
  input  logic [1:0][31:0]                 removed_qty,
  input  logic [63:0]                      sent_qty,
  input  logic [BOOK_LEVELS-1:0]           fill_mask,
  input  logic [BOOK_LEVELS-1:0]           fill_partial,
  input  logic [31:0]                      fill_qty,
  input  logic [1:0]                       push,
  output logic                             record_release,
  output logic                             record_pop,
  output logic                             rpt_valid,
  input  logic                             rpt_ready,
  output logic [REPORT_BITS-1:0]           rpt_data
);

  localparam int POSITIONS = BOOK_LEVELS + 2;
  localparam int POINTER_BITS = $clog2(RECORDS);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [RECORDS-1:0] complete;
  logic [POSITIONS-1:0] write_mask;
  logic store;
  logic write_side;
  level_t [POSITIONS-1:0] write_level;
  level_t [BOOK_LEVELS-1:0] contra_row;

  // Record fields
  logic [RECORDS-1:0][TAG_BITS-1:0] record_tag;
  logic [RECORDS-1:0][10:0] record_series;
  logic [RECORDS-1:0][7:0] record_maker;
  logic [RECORDS-1:0] record_band;
  logic [RECORDS-1:0] record_side;
  logic [RECORDS-1:0][POSITIONS-1:0] record_mask;
  logic [RECORDS-1:0][BOOK_LEVELS-1:0] record_partial;
  logic [RECORDS-1:0][POSITIONS-1:0][LEVEL_BITS-1:0] record_level;
  logic [RECORDS-1:0][31:0] record_fill;

  // Read side
  logic [POSITIONS-1:0] taken;
  logic [POSITIONS-1:0] pending;
  logic [POSITIONS-1:0] select;
  logic [2:0] index;
  logic head_complete;
  logic last;
  logic take;
  logic output_clk;
  logic is_push;
  logic is_band;
  logic is_fill;
  logic is_partial;
  level_t chosen;
  logic [31:0] head_fill;
  logic [63:0] head_sent;
  report_t report;

  // Record contents; a band rejection puts the purged bid and ask levels at
  // positions 0 and 1 and their sent quantities at position 2
  assign contra_row = bid_cross ? row[SIDE_ASK] : row[SIDE_BID];
  assign write_side = bid_cross ? SIDE_ASK : SIDE_BID;
  assign write_mask = {push, fill_mask};
  assign store = write && (write_mask != '0);
  assign record_release = write && (write_mask == '0);

  always_comb begin
    write_level[BOOK_LEVELS-1:0] = contra_row;
    if (band) begin
      write_level[0] = {removed_price[SIDE_BID], removed_qty[SIDE_BID], maker};
      write_level[1] = {removed_price[SIDE_ASK], removed_qty[SIDE_ASK], maker};
      write_level[2] = sent_qty;
    end
    write_level[BOOK_LEVELS] = row[SIDE_BID][BOOK_LEVELS - 1];
    write_level[BOOK_LEVELS + 1] = row[SIDE_ASK][BOOK_LEVELS - 1];
  end

  // Records
  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic record_clk;
    logic here;
    logic done;
    logic [TAG_BITS-1:0] stored_tag;
    logic [10:0] stored_series;
    logic [7:0] stored_maker;
    logic stored_band;
    logic stored_side;
    logic [POSITIONS-1:0] stored_mask;
    logic [BOOK_LEVELS-1:0] stored_partial;
    level_t [POSITIONS-1:0] stored_level;
    logic [31:0] stored_fill;

    assign here = store && (write_pointer == POINTER_BITS'(r));

    mqe_clock_gate u_gate (
      .clk(clk),
      .enable(here),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored_tag <= tag;
      stored_series <= series;
      stored_maker <= maker;
      stored_band <= band;
      stored_side <= write_side;
      stored_mask <= write_mask;
      stored_partial <= fill_partial;
      stored_level <= write_level;
      stored_fill <= fill_qty;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= 1'b0;
      end else if (here) begin
        done <= 1'b1;
      end else if (record_pop && (read_pointer == POINTER_BITS'(r))) begin
        done <= 1'b0;
      end
    end

    assign complete[r] = done;
    assign record_tag[r] = stored_tag;
    assign record_series[r] = stored_series;
    assign record_maker[r] = stored_maker;
    assign record_band[r] = stored_band;
    assign record_side[r] = stored_side;
    assign record_mask[r] = stored_mask;
    assign record_partial[r] = stored_partial;
    assign record_level[r] = stored_level;
    assign record_fill[r] = stored_fill;
  end

  // Pointers; only entries with reports take a record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(RECORDS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (record_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(RECORDS - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Next report of the head record
  assign head_complete = complete[read_pointer];
  assign pending = record_mask[read_pointer] & ~taken;
  assign select = pending & (~pending + 1'b1);
  assign last = (pending & ~select) == '0;
  assign take = head_complete && (!rpt_valid || rpt_ready);
  assign record_pop = take && last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      index <= 3'd0;
    end else if (record_pop) begin
      taken <= '0;
      index <= 3'd0;
    end else if (take) begin
      taken <= taken | select;
      index <= index + 3'd1;
    end
  end

  // Report fields
  always_comb begin
    chosen = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      if (select[p]) begin
        chosen = chosen | record_level[read_pointer][p];
      end
    end
  end

  assign head_fill = record_fill[read_pointer];
  assign head_sent = record_level[read_pointer][2];
  assign is_push = select[POSITIONS - 2] || select[POSITIONS - 1];
  assign is_band = record_band[read_pointer] && !is_push;
  assign is_fill = !record_band[read_pointer] && !is_push;
  assign is_partial = is_fill && ((select[BOOK_LEVELS-1:0] & record_partial[read_pointer]) != '0);

  always_comb begin
    if (is_push) begin
      report.kind = REPORT_PUSH_OUT;
      report.side = select[POSITIONS - 1];
    end else if (is_band) begin
      report.kind = REPORT_BAND_PURGE;
      report.side = select[1];
    end else begin
      report.kind = REPORT_FILL;
      report.side = record_side[read_pointer];
    end
  end

  always_comb begin
    if (is_partial) begin
      report.other_quantity = chosen.qty - head_fill;
    end else if (is_band) begin
      report.other_quantity = select[0] ? head_sent[63:32] : head_sent[31:0];
    end else begin
      report.other_quantity = 32'd0;
    end
  end

  assign report.series = record_series[read_pointer];
  assign report.maker = chosen.maker;
  assign report.contra_maker = is_fill ? record_maker[read_pointer] : 8'd0;
  assign report.price = chosen.price;
  assign report.quantity = is_partial ? head_fill : chosen.qty;
  assign report.index = index;
  assign report.tag = record_tag[read_pointer];

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= take || (rpt_valid && !rpt_ready);
    end
  end

  mqe_clock_gate u_output_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    rpt_data <= report;
  end

endmodule
