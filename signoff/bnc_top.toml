include = "signoff/bnc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bnc_top/synth/bnc_top.v"
odb = "build/bnc_top/final/bnc_top.odb"
gds = "build/bnc_top/final/bnc_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/bnc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bnc_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/bnc_top.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "bnc_bank"
lef = "build/bnc_bank/views/bnc_bank.lef"
gds = "build/bnc_bank/final/bnc_bank.gds"
lib = { slow = "build/bnc_bank/views/bnc_bank_SS.lib", typical = "build/bnc_bank/views/bnc_bank_TT.lib", fast = "build/bnc_bank/views/bnc_bank_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "external resets enter a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n", "tms", "tdi"]
reason = "TAP inputs; trst_n clears the TAP asynchronously and reaches other domains only through the TAP's synchronized outputs"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "ahb_hreadyout", "ahb_hresp"]
reason = "fixed burst shape and 64-byte-aligned node address on AXI; zero-wait-state OKAY-only AHB-Lite slave"

# POWER
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "m_axi_rresp[0]"]
reason = "word-only AHB-Lite slave (byte address bits and size unused, NONSEQ and SEQ treated alike); RRESP bit 0 only tells OKAY from EXOKAY, which install alike"
