include = "signoff/mqe_bank.limits.toml"
design = "designs/mqe_bank.json"

[files]
synth = "build/mqe_bank/synth/mqe_bank.v"
def = "build/mqe_bank/final/mqe_bank.def"
gds = "build/mqe_bank/final/mqe_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/mqe_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mqe_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Port budgets of the partition, derived in the specification from the top's wires and registers

# Entries from the queue register beside the bank, and ent_ready back to its pop logic
[[timing.port]]
name = "ent_*"
modes = ["func"]
input_ns = [0.025, 0.25]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Results to the reorder window in the middle of the spine
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Reports to the merge hop of the bank's half of the spine, and its registered ready
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.06, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Core reset from the last stage of the top's reset pipeline
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.06, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Register ring and its reset, 5.5 ns outside each way
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.04, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan chain 5 is the ring domain's
[[timing.port]]
name = "scan_in[5]"
modes = ["func"]
input_ns = [0.015, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[5]"
modes = ["func"]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan chains 0 to 4 run to the top's south edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.03, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift at 100 MHz, with the minimum budgets of functional mode where the
# same registers drive the port
[[timing.port]]
name = "ent_*"
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rpt_ready"
modes = ["shift"]
input_ns = [0.06, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.06, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.04, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in[5]"
modes = ["shift"]
input_ns = [0.015, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.03, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Drivers and loads of the remaining ports (clocks, scan_en) in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan chains are stitched after placement, and scan_en only opens the clock gates
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# Commit handshake between the ring and the core: request, valid and acknowledge
# each cross through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_commit.acknowledge", "u_ring.u_commit.commit_valid", "u_ring.u_commit.request"]
reason = "four-phase commit handshake between ring_clk and core_clk"

# The hold registers change only while the handshake is idle, and the core loads
# its shadows from them when the synchronized valid rises
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_commit.hold"]
to = ["u_ring.u_commit.shadow"]
reason = "ring registers copied into hold registers, loaded into the core's shadows under the synchronized commit valid"

# The single-port assertion in the memory wrappers (DR-5) must stop the bench
# when the bank issues off its phase
[[fault]]
patch = "tests/faults/issue_every_cycle.patch"
fails = "bench"
