rtl/mqe_pkg.sv
rtl/mqe_ack_seq.sv
rtl/mqe_bank.sv
rtl/mqe_bank_clear.sv
rtl/mqe_bank_entry_pipe.sv
rtl/mqe_bank_fill.sv
rtl/mqe_bank_input.sv
rtl/mqe_bank_insert.sv
rtl/mqe_bank_issue.sv
rtl/mqe_bank_match.sv
rtl/mqe_bank_queue.sv
rtl/mqe_bank_remove.sv
rtl/mqe_bank_report.sv
rtl/mqe_bank_ring_node.sv
rtl/mqe_bank_sum.sv
rtl/mqe_clock_gate.sv
rtl/mqe_engine.sv
rtl/mqe_fanout.sv
rtl/mqe_ingress.sv
rtl/mqe_report_hop.sv
rtl/mqe_report_merge.sv
rtl/mqe_reset_sync.sv
rtl/mqe_result_merge.sv
rtl/mqe_ring_commit.sv
rtl/mqe_ring_hop.sv
rtl/mqe_ring_node.sv
rtl/mqe_skid_buffer.sv
rtl/mqe_sram_256x128.sv
rtl/mqe_sram_256x64.sv
rtl/mqe_sync.sv
sim/fakeram_256x128.v
sim/fakeram_256x64.v
sim/ICGx3_ASAP7_75t_L.v
model/mqe_model_pkg.sv
tb/mqe_engine_tb.sv
