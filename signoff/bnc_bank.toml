include = "signoff/bnc_bank.limits.toml"
design = "designs/bnc_bank.json"

[files]
synth = "build/bnc_bank/synth/bnc_bank.v"
odb = "build/bnc_bank/final/bnc_bank.odb"
gds = "build/bnc_bank/final/bnc_bank.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/bnc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bnc_bank.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/bnc_bank.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# POWER
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
