// Fan-out of the parse register's two lanes to the eight bank queues
module mqe_fanout
  import mqe_pkg::*;
(
  input  logic                  clk,
  input  logic [BANKS-1:0]      rst_n,
  input  logic                  scan_en,
  input  logic [1:0][BANKS-1:0] lane_bank,
  input  bank_entry_t [1:0]     lane_entry,
  output logic [BANKS-1:0]      ent_valid,
  input  logic [BANKS-1:0]      ent_ready,
  output bank_entry_t [BANKS-1:0] ent_data,
  output logic [BANKS-1:0]      bank_pop,
  output logic [BANKS-1:0]      bank_ready_seen
);

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    mqe_bank_queue u_queue (
      .clk(clk),
      .rst_n(rst_n[b]),
      .scan_en(scan_en),
      .lane_write({lane_bank[1][b], lane_bank[0][b]}),
      .lane_entry(lane_entry),
      .ent_valid(ent_valid[b]),
      .ent_ready(ent_ready[b]),
      .ent_data(ent_data[b]),
      .pop(bank_pop[b]),
      .ready_seen(bank_ready_seen[b])
    );
  end

endmodule
