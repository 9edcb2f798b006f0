include = "signoff/mqe_engine.limits.toml"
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
