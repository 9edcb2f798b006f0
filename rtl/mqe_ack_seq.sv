// Acknowledgment sequencer. A 32-entry window indexed by tag takes each entry's
// series, and whether it is answered DISABLED, from the parse register, and the
// bank's result from one merged write port per bank column. The window is
// released in tag order, up to two entries a cycle, into a registered-ready
// output buffer at the east edge; the count released goes back to the parser.
module mqe_ack_seq
  import mqe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Bank results, never stalled
  input  logic [BANKS-1:0]         res_valid,
  input  bank_result_t [BANKS-1:0] res_data,

  // Tags allocated in the parse register
  input  logic [1:0]               lane_valid,
  input  logic [1:0]               lane_disabled,
  input  bank_entry_t [1:0]        lane_entry,

  // Acknowledgments
  output logic [1:0]               ack_valid,
  input  logic                     ack_ready,
  output logic [95:0]              ack_data,

  output logic [1:0]               tag_release
);

  localparam int COLUMNS = BANKS / 2;
  localparam int RESULT_BITS = 37;
  localparam int NOTE_BITS = 12;

  // Result ports, one per bank column
  logic [COLUMNS-1:0] port_valid;
  bank_result_t [COLUMNS-1:0] port_data;

  // Window
  logic [WINDOW-1:0] entry_valid;
  logic [WINDOW-1:0] result_write;
  logic [WINDOW-1:0] note_write;
  logic [WINDOW-1:0] disabled_write;
  logic [WINDOW-1:0] entry_clear;
  logic [WINDOW-1:0][RESULT_BITS-1:0] result_next;
  logic [WINDOW-1:0][NOTE_BITS-1:0] note_next;
  logic [WINDOW-1:0][RESULT_BITS-1:0] result;
  logic [WINDOW-1:0][NOTE_BITS-1:0] note;

  // Release
  logic head_odd;
  logic [3:0] even_index;
  logic [3:0] odd_index;
  logic even_valid;
  logic odd_valid;
  logic [TAG_BITS-1:0] even_tag;
  logic [TAG_BITS-1:0] odd_tag;
  ack_t even_ack;
  ack_t odd_ack;
  ack_t first_ack;
  ack_t second_ack;
  logic first_valid;
  logic second_valid;
  logic out_ready;
  logic release_one;
  logic release_two;
  logic out_valid;
  logic [96:0] out_data;

  // Column c merges bank c (north row) and bank c + 4 (south row)
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    mqe_result_merge u_merge (
      .clk(clk),
      .rst_n(rst_n),
      .res_valid({res_valid[c + COLUMNS], res_valid[c]}),
      .res_data({res_data[c + COLUMNS], res_data[c]}),
      .out_valid(port_valid[c]),
      .out_data(port_data[c])
    );
  end

  // Write select: tags in flight are distinct, so at most one port hits an entry
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      result_write[i] = 1'b0;
      result_next[i] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (port_valid[c] && (port_data[c].tag == i[TAG_BITS-1:0])) begin
          result_write[i] = 1'b1;
          result_next[i] = result_next[i] | {port_data[c].ack.status, port_data[c].ack.prev, port_data[c].ack.filled};
        end
      end
      note_write[i] = 1'b0;
      disabled_write[i] = 1'b0;
      note_next[i] = '0;
      for (int l = 0; l < 2; l++) begin
        if (lane_valid[l] && (lane_entry[l].tag == i[TAG_BITS-1:0])) begin
          note_write[i] = 1'b1;
          disabled_write[i] = lane_disabled[l];
          note_next[i] = note_next[i] | {lane_disabled[l], lane_entry[l].entry.series};
        end
      end
    end
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_entry
    logic result_clk;
    logic note_clk;
    logic [RESULT_BITS-1:0] result_stored;
    logic [NOTE_BITS-1:0] note_stored;

    mqe_clock_gate u_result_gate (
      .clk(clk),
      .enable(result_write[i]),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    mqe_clock_gate u_note_gate (
      .clk(clk),
      .enable(note_write[i]),
      .test_enable(scan_en),
      .gated_clk(note_clk)
    );

    always_ff @(posedge result_clk) begin
      result_stored <= result_next[i];
    end

    always_ff @(posedge note_clk) begin
      note_stored <= note_next[i];
    end

    assign result[i] = result_stored;
    assign note[i] = note_stored;
  end

  // Even and odd tags are read separately, so the two oldest entries come
  // from two 16-way selects and a swap instead of two 32-way selects.
  assign even_tag = {even_index, 1'b0};
  assign odd_tag = {odd_index, 1'b1};
  assign even_valid = entry_valid[even_tag];
  assign odd_valid = entry_valid[odd_tag];

  always_comb begin
    if (note[even_tag][11]) begin
      even_ack = {STATUS_DISABLED, note[even_tag][10:0], 1'b0, 32'd0};
    end else begin
      even_ack = {result[even_tag][36:33], note[even_tag][10:0], result[even_tag][32:0]};
    end
    if (note[odd_tag][11]) begin
      odd_ack = {STATUS_DISABLED, note[odd_tag][10:0], 1'b0, 32'd0};
    end else begin
      odd_ack = {result[odd_tag][36:33], note[odd_tag][10:0], result[odd_tag][32:0]};
    end
  end

  assign first_valid = head_odd ? odd_valid : even_valid;
  assign second_valid = head_odd ? even_valid : odd_valid;
  assign first_ack = head_odd ? odd_ack : even_ack;
  assign second_ack = head_odd ? even_ack : odd_ack;
  assign release_one = out_ready && first_valid;
  assign release_two = release_one && second_valid;

  always_comb begin
    entry_clear = '0;
    entry_clear[even_tag] = head_odd ? release_two : release_one;
    entry_clear[odd_tag] = head_odd ? release_one : release_two;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_odd <= 1'b0;
      even_index <= 4'd0;
      odd_index <= 4'd0;
      tag_release <= 2'd0;
    end else begin
      entry_valid <= (entry_valid & ~entry_clear) | result_write | disabled_write;
      head_odd <= head_odd ^ (release_one && !release_two);
      even_index <= even_index + {3'd0, release_two || (release_one && !head_odd)};
      odd_index <= odd_index + {3'd0, release_two || (release_one && head_odd)};
      tag_release <= {release_two, release_one && !release_two};
    end
  end

  // East edge output register
  mqe_skid_buffer #(.WIDTH(97)) u_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(release_one),
    .in_ready(out_ready),
    .in_data({release_two, second_ack & {ACK_BITS{release_two}}, first_ack}),
    .out_valid(out_valid),
    .out_ready(ack_ready),
    .out_data(out_data)
  );

  assign ack_valid = {out_valid && out_data[96], out_valid};
  assign ack_data = out_data[95:0];

endmodule
