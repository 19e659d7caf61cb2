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

# PORT BUDGETS
# The bank's ports are timed against the top's registers at the elbow. miss_ready is formed
# combinationally in the top from miss_valid, and ret_take two gates after the top's return owner
# registers. The queue heads feed the miss grant and the owner registers.
[[timing.port]]
name = "miss_ready"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "ret_take"
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["ret_valid", "ret_lane*", "ret_next_valid", "ret_next_lane*", "miss_valid"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]
lib = { slow = "build/macro_libs/fakeram7_64x28.lib", typical = "build/macro_libs/fakeram7_64x28.lib", fast = "build/macro_libs/fakeram7_64x28.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]
lib = { slow = "build/macro_libs/fakeram_256x128.lib", typical = "build/macro_libs/fakeram_256x128.lib", fast = "build/macro_libs/fakeram_256x128.lib" }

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
