// Mass-quote engine top: ingress parser, fan-out queues, acknowledgment
// window, report merge and the top's ring node around eight bank partitions.
// Both resets are synchronized here and reach every unit and bank through two
// register stages, so all of them leave reset in the same cycle.
module mqe_engine
  import mqe_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          ring_clk,
  input  logic                          core_rst_n,
  input  logic                          ring_rst_n,

  // Message stream
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [255:0]                  in_data,

  // Acknowledgments
  output logic [1:0]                    ack_valid,
  input  logic                          ack_ready,
  output logic [95:0]                   ack_data,

  // Reports
  output logic                          rpt_valid,
  input  logic                          rpt_ready,
  output logic [REPORT_BITS-1:0]        rpt_data,

  // Register ring
  input  logic                          ring_in_valid,
  output logic                          ring_in_ready,
  input  logic [RING_BITS-1:0]          ring_in_data,
  output logic                          ring_out_valid,
  output logic [RING_BITS-1:0]          ring_out_data,

  // Scan
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_rst_sync_n;
  logic core_rst_spine_n;
  logic [BANKS-1:0] core_rst_bank_n;
  logic core_rst_ingress_n;
  logic core_rst_ack_n;
  logic core_rst_report_n;
  logic core_rst_node_n;
  logic ring_rst_sync_n;
  logic ring_rst_spine_n;
  logic [BANKS-1:0] ring_rst_bank_n;
  logic ring_rst_node_n;
  logic ring_banks_out_of_reset;

  // Port handshakes seen by the units
  logic ingress_in_valid;
  logic ingress_in_ready;
  logic [1:0] window_ack_valid;
  logic window_ack_ready;
  logic merge_rpt_valid;
  logic merge_rpt_ready;
  logic node_ring_in_valid;
  logic node_ring_in_ready;
  logic node_ring_out_valid;

  // Readiness
  logic top_commit_pending;
  logic top_commit_done;
  logic engine_ready;
  logic [BANKS-1:0] bank_ready_seen;

  // Ingress to fan-out and window
  logic [255:0] maker_en;
  logic [BANKS-1:0] bank_pop;
  logic [1:0] tag_release;
  logic [1:0] lane_valid;
  logic [1:0][BANKS-1:0] lane_bank;
  logic [1:0] lane_disabled;
  bank_entry_t [1:0] lane_entry;

  // Bank ports
  logic [BANKS-1:0] ent_valid;
  logic [BANKS-1:0] ent_ready;
  bank_entry_t [BANKS-1:0] ent_data;
  logic [BANKS-1:0] res_valid;
  bank_result_t [BANKS-1:0] res_data;
  logic [BANKS-1:0] bank_rpt_valid;
  logic [BANKS-1:0] bank_rpt_ready;
  logic [BANKS-1:0][REPORT_BITS-1:0] bank_rpt_data;
  logic [BANKS-1:0] bank_ring_in_valid;
  logic [BANKS-1:0][RING_BITS-1:0] bank_ring_in_data;
  logic [BANKS-1:0] bank_ring_out_valid;
  logic [BANKS-1:0][RING_BITS-1:0] bank_ring_out_data;
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0] bank_scan_out;

  // The top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Core reset distribution
  mqe_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_spine_n <= core_rst_sync_n;
    core_rst_bank_n <= {BANKS{core_rst_spine_n}};
    core_rst_ingress_n <= core_rst_spine_n;
    core_rst_ack_n <= core_rst_spine_n;
    core_rst_report_n <= core_rst_spine_n;
    core_rst_node_n <= core_rst_spine_n;
  end

  // Ring reset distribution
  mqe_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n(ring_rst_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_spine_n <= ring_rst_sync_n;
    ring_rst_bank_n <= {BANKS{ring_rst_spine_n}};
    ring_rst_node_n <= ring_rst_spine_n;
    ring_banks_out_of_reset <= &ring_rst_bank_n;
  end

  // The ports go quiet one cycle after a reset is asserted, a cycle before the
  // pipelined reset reaches the logic behind them. They are gated by the first
  // pipeline register, not by the synchronizer, whose output falls without a
  // clock and must reach registers alone.
  assign ingress_in_valid = in_valid && core_rst_spine_n;
  assign in_ready = ingress_in_ready && core_rst_spine_n;
  assign ack_valid = window_ack_valid & {2{core_rst_spine_n}};
  assign window_ack_ready = ack_ready && core_rst_spine_n;
  assign rpt_valid = merge_rpt_valid && core_rst_spine_n;
  assign merge_rpt_ready = rpt_ready && core_rst_spine_n;
  assign node_ring_in_valid = ring_in_valid && ring_rst_spine_n;
  assign ring_in_ready = node_ring_in_ready && ring_rst_spine_n;
  assign ring_out_valid = node_ring_out_valid && ring_rst_spine_n;

  // The top's commit is requested from the end of core reset until it lands
  always_ff @(posedge core_clk) begin
    if (!core_rst_node_n) begin
      top_commit_pending <= 1'b1;
    end else if (top_commit_done) begin
      top_commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_ingress_n) begin
      engine_ready <= 1'b0;
    end else begin
      engine_ready <= (&bank_ready_seen) && !top_commit_pending;
    end
  end

  // Units
  mqe_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_ingress_n),
    .scan_en(scan_en),
    .in_valid(ingress_in_valid),
    .in_ready(ingress_in_ready),
    .in_data(in_data),
    .engine_ready(engine_ready),
    .maker_en(maker_en),
    .bank_pop(bank_pop),
    .tag_release(tag_release),
    .lane_valid(lane_valid),
    .lane_bank(lane_bank),
    .lane_disabled(lane_disabled),
    .lane_entry(lane_entry)
  );

  mqe_fanout u_fanout (
    .clk(core_clk),
    .rst_n(core_rst_bank_n),
    .scan_en(scan_en),
    .lane_bank(lane_bank),
    .lane_entry(lane_entry),
    .ent_valid(ent_valid),
    .ent_ready(ent_ready),
    .ent_data(ent_data),
    .bank_pop(bank_pop),
    .bank_ready_seen(bank_ready_seen)
  );

  mqe_ack_seq u_ack_seq (
    .clk(core_clk),
    .rst_n(core_rst_ack_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_data(res_data),
    .lane_valid(lane_valid),
    .lane_disabled(lane_disabled),
    .lane_entry(lane_entry),
    .ack_valid(window_ack_valid),
    .ack_ready(window_ack_ready),
    .ack_data(ack_data),
    .tag_release(tag_release)
  );

  mqe_report_merge u_report_merge (
    .clk(core_clk),
    .rst_n({core_rst_bank_n[2], core_rst_bank_n[0]}),
    .rst_out_n(core_rst_report_n),
    .scan_en(scan_en),
    .bank_valid(bank_rpt_valid),
    .bank_ready(bank_rpt_ready),
    .bank_data(bank_rpt_data),
    .rpt_valid(merge_rpt_valid),
    .rpt_ready(merge_rpt_ready),
    .rpt_data(rpt_data)
  );

  mqe_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_node_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_node_n),
    .scan_en(scan_en),
    .ring_in_valid(node_ring_in_valid),
    .ring_in_ready(node_ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(node_ring_out_valid),
    .ring_out_data(ring_out_data),
    .banks_out_of_reset(ring_banks_out_of_reset),
    .bank_ring_valid(bank_ring_in_valid[4]),
    .bank_ring_data(bank_ring_in_data[4]),
    .return_valid(bank_ring_out_valid[0]),
    .return_data(bank_ring_out_data[0]),
    .core_commit_req(top_commit_pending),
    .core_commit_done(top_commit_done),
    .maker_en(maker_en)
  );

  // Ring order after the top: u_bank4 to u_bank7, then u_bank3 to u_bank0
  assign bank_ring_in_valid[5] = bank_ring_out_valid[4];
  assign bank_ring_in_data[5] = bank_ring_out_data[4];
  assign bank_ring_in_valid[6] = bank_ring_out_valid[5];
  assign bank_ring_in_data[6] = bank_ring_out_data[5];
  assign bank_ring_in_valid[7] = bank_ring_out_valid[6];
  assign bank_ring_in_data[7] = bank_ring_out_data[6];
  assign bank_ring_in_valid[3] = bank_ring_out_valid[7];
  assign bank_ring_in_data[3] = bank_ring_out_data[7];
  assign bank_ring_in_valid[2] = bank_ring_out_valid[3];
  assign bank_ring_in_data[2] = bank_ring_out_data[3];
  assign bank_ring_in_valid[1] = bank_ring_out_valid[2];
  assign bank_ring_in_data[1] = bank_ring_out_data[2];
  assign bank_ring_in_valid[0] = bank_ring_out_valid[1];
  assign bank_ring_in_data[0] = bank_ring_out_data[1];

  // Scan ports: bank chains leave through their own slices
  assign top_scan_in = scan_in[TOP_SCAN_CHAINS-1:0];
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_scan_out
    assign scan_out[TOP_SCAN_CHAINS + BANK_SCAN_CHAINS * b +: BANK_SCAN_CHAINS] = bank_scan_out[b];
  end

  // Banks
  mqe_bank u_bank0 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_bank_n[0]),
    .ring_rst_n(ring_rst_bank_n[0]),
    .ent_valid(ent_valid[0]),
    .ent_ready(ent_ready[0]),
    .ent_data(ent_data[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .rpt_valid(bank_rpt_valid[0]),
    .rpt_ready(bank_rpt_ready[0]),
    .rpt_data(bank_rpt_data[0]),
    .ring_in_valid(bank_ring_in_valid[0]),
    .ring_in_data(bank_ring_in_data[0]),
    .ring_out_valid(bank_ring_out_valid[0]),
    .ring_out_data(bank_ring_out_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + BANK_SCAN_CHAINS * 0 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[0])
  );

  mqe_bank u_bank1 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_bank_n[1]),
    .ring_rst_n(ring_rst_bank_n[1]),
    .ent_valid(ent_valid[1]),
    .ent_ready(ent_ready[1]),
    .ent_data(ent_data[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .rpt_valid(bank_rpt_valid[1]),
    .rpt_ready(bank_rpt_ready[1]),
    .rpt_data(bank_rpt_data[1]),
    .ring_in_valid(bank_ring_in_valid[1]),
    .ring_in_data(bank_ring_in_data[1]),
    .ring_out_valid(bank_ring_out_valid[1]),
    .ring_out_data(bank_ring_out_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + BANK_SCAN_CHAINS * 1 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[1])
  );

  mqe_bank u_bank2 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_bank_n[2]),
    .ring_rst_n(ring_rst_bank_n[2]),
    .ent_valid(ent_valid[2]),
    .ent_ready(ent_ready[2]),
    .ent_data(ent_data[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .rpt_valid(bank_rpt_valid[2]),
    .rpt_ready(bank_rpt_ready[2]),
    .rpt_data(bank_rpt_data[2]),
    .ring_in_valid(bank_ring_in_valid[2]),
    .ring_in_data(bank_ring_in_data[2]),
    .ring_out_valid(bank_ring_out_valid[2]),
    .ring_out_data(bank_ring_out_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + BANK_SCAN_CHAINS * 2 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[2])
  );

  mqe_bank u_bank3 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_bank_n[3]),
    .ring_rst_n(ring_rst_bank_n[3]),
    .ent_valid(ent_valid[3]),
    .ent_ready(ent_ready[3]),
    .ent_data(ent_data[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .rpt_valid(bank_rpt_valid[3]),
    .rpt_ready(bank_rpt_ready[3]),
    .rpt_data(bank_rpt_data[3]),
    .ring_in_valid(bank_ring_in_valid[3]),
    .ring_in_data(bank_ring_in_data[3]),
    .ring_out_valid(bank_ring_out_valid[3]),
    .ring_out_data(bank_ring_out_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + BANK_SCAN_CHAINS * 3 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[3])
  );

  mqe_bank u_bank4 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_bank_n[4]),
    .ring_rst_n(ring_rst_bank_n[4]),
    .ent_valid(ent_valid[4]),
    .ent_ready(ent_ready[4]),
    .ent_data(ent_data[4]),
    .res_valid(res_valid[4]),
    .res_data(res_data[4]),
    .rpt_valid(bank_rpt_valid[4]),
    .rpt_ready(bank_rpt_ready[4]),
    .rpt_data(bank_rpt_data[4]),
    .ring_in_valid(bank_ring_in_valid[4]),
    .ring_in_data(bank_ring_in_data[4]),
    .ring_out_valid(bank_ring_out_valid[4]),
    .ring_out_data(bank_ring_out_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + BANK_SCAN_CHAINS * 4 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[4])
  );

  mqe_bank u_bank5 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_bank_n[5]),
    .ring_rst_n(ring_rst_bank_n[5]),
    .ent_valid(ent_valid[5]),
    .ent_ready(ent_ready[5]),
    .ent_data(ent_data[5]),
    .res_valid(res_valid[5]),
    .res_data(res_data[5]),
    .rpt_valid(bank_rpt_valid[5]),
    .rpt_ready(bank_rpt_ready[5]),
    .rpt_data(bank_rpt_data[5]),
    .ring_in_valid(bank_ring_in_valid[5]),
    .ring_in_data(bank_ring_in_data[5]),
    .ring_out_valid(bank_ring_out_valid[5]),
    .ring_out_data(bank_ring_out_data[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + BANK_SCAN_CHAINS * 5 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[5])
  );

  mqe_bank u_bank6 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_bank_n[6]),
    .ring_rst_n(ring_rst_bank_n[6]),
    .ent_valid(ent_valid[6]),
    .ent_ready(ent_ready[6]),
    .ent_data(ent_data[6]),
    .res_valid(res_valid[6]),
    .res_data(res_data[6]),
    .rpt_valid(bank_rpt_valid[6]),
    .rpt_ready(bank_rpt_ready[6]),
    .rpt_data(bank_rpt_data[6]),
    .ring_in_valid(bank_ring_in_valid[6]),
    .ring_in_data(bank_ring_in_data[6]),
    .ring_out_valid(bank_ring_out_valid[6]),
    .ring_out_data(bank_ring_out_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + BANK_SCAN_CHAINS * 6 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[6])
  );

  mqe_bank u_bank7 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_bank_n[7]),
    .ring_rst_n(ring_rst_bank_n[7]),
    .ent_valid(ent_valid[7]),
    .ent_ready(ent_ready[7]),
    .ent_data(ent_data[7]),
    .res_valid(res_valid[7]),
    .res_data(res_data[7]),
    .rpt_valid(bank_rpt_valid[7]),
    .rpt_ready(bank_rpt_ready[7]),
    .rpt_data(bank_rpt_data[7]),
    .ring_in_valid(bank_ring_in_valid[7]),
    .ring_in_data(bank_ring_in_data[7]),
    .ring_out_valid(bank_ring_out_valid[7]),
    .ring_out_data(bank_ring_out_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + BANK_SCAN_CHAINS * 7 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[7])
  );

endmodule
