include = ["signoff/mqe_engine.limits.toml", "signoff/mqe_engine_power.toml"]
design = "designs/mqe_engine.json"
patience = 4

[files]
synth = "build/mqe_engine/synth/mqe_engine.v"
def = "build/mqe_engine/final/mqe_engine.def"
gds = "build/mqe_engine/final/mqe_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/mqe_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mqe_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The bank partition, hardened once and placed eight times
[[macro]]
name = "mqe_bank"
lef = "build/mqe_bank/final/mqe_bank.lef"
gds = "build/mqe_bank/final/mqe_bank.gds"
lib = { slow = "build/mqe_bank/final/mqe_bank_slow.lib", typical = "build/mqe_bank/final/mqe_bank_typical.lib", fast = "build/mqe_bank/final/mqe_bank_fast.lib" }

# Scan ports in functional mode: the chains are idle, their ends timed like data
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan chains are stitched after placement; scan_mode bypasses the reset synchronizers
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# Both resets are asynchronous inputs, each through its own reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the two clock domains, released through reset synchronizers"

# Commit handshake between the ring and the core: request, valid and acknowledge
# each cross through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_commit.acknowledge", "u_ring_node.u_commit.commit_valid", "u_ring_node.u_commit.request"]
reason = "four-phase commit handshake between ring_clk and core_clk"

# The hold registers change only while the handshake is idle, and the core loads
# its shadows from them when the synchronized valid rises
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_commit.hold"]
to = ["u_ring_node.u_commit.shadow"]
reason = "maker enables copied into hold registers, loaded into the core's shadows under the synchronized commit valid"

# Release 1.2: all cells of the engine, banks included, and its workload power.
# The placed count by make cell-kinds-LEVEL (8 banks and the top, without
# taps, fill and macros) is held to the same bound in the README.
[[goal]]
figure = "all_levels_cells"
max = 214000

[[goal]]
figure = "power_mw"
max = 440
