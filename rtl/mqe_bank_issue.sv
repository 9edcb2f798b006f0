// Issue control. An entry leaves the input register only on the issue phase of
// a free-running toggle, so the book and index macros read on one phase and
// write seven cycles later on the other. It waits one issue slot when the
// entry one slot ahead is on the same series, and while the report queue could
// not take the reports of every entry in flight. At issue it compares its set
// and series with the older entries and registers the forwarding selects.
module mqe_bank_issue #(
  parameter int RECORDS = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       active,
  input  logic       head_valid,
  input  logic [7:0] head_row,
  input  logic [7:0] head_set,
  input  logic [7:0] row_s2,
  input  logic [7:0] set_s2,
  input  logic [7:0] row_s4,
  input  logic [7:0] set_s4,
  input  logic [7:0] row_s6,
  input  logic [7:0] set_s6,
  input  logic       record_release,
  input  logic       record_pop,
  output logic       issue,
  output logic [7:1] stage_valid,
  output logic       forward_s3,
  output logic       forward_s5,
  output logic       forward_s7,
  output logic       series_s6,
  output logic       series_s7
);

  localparam int COUNT_BITS = $clog2(RECORDS + 1);

  logic phase;
  logic same_series;
  logic room;
  logic [COUNT_BITS-1:0] reserved;

  // Issue decision
  assign same_series = stage_valid[2] && (row_s2 == head_row);
  assign room = reserved != COUNT_BITS'(RECORDS);
  assign issue = phase && active && head_valid && !same_series && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      stage_valid <= '0;
    end else begin
      phase <= !phase;
      stage_valid <= {stage_valid[6:1], issue};
    end
  end

  // Report records reserved by issued entries, freed by an entry without
  // reports in S5 or when the last report of a record is read out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(issue) - COUNT_BITS'(record_release) - COUNT_BITS'(record_pop);
    end
  end

  // Forwarding selects for the match and remove stages
  always_ff @(posedge clk) begin
    if (issue) begin
      forward_s3 <= stage_valid[2] && (set_s2 == head_set);
      forward_s5 <= stage_valid[4] && (set_s4 == head_set);
      forward_s7 <= stage_valid[6] && (set_s6 == head_set);
      series_s6 <= stage_valid[4] && (row_s4 == head_row);
      series_s7 <= stage_valid[6] && (row_s6 == head_row);
    end
  end

endmodule
