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
lib = { slow = "build/macro_libs/fakeram7_128x64.lib", typical = "build/macro_libs/fakeram7_128x64.lib", fast = "build/macro_libs/fakeram7_128x64.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]
lib = { slow = "build/macro_libs/fakeram7_64x28.lib", typical = "build/macro_libs/fakeram7_64x28.lib", fast = "build/macro_libs/fakeram7_64x28.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]
lib = { slow = "build/macro_libs/fakeram_256x128.lib", typical = "build/macro_libs/fakeram_256x128.lib", fast = "build/macro_libs/fakeram_256x128.lib" }

[[macro]]
name = "bnc_bank"
lef = "build/bnc_bank/views/bnc_bank.lef"
gds = "build/bnc_bank/final/bnc_bank.gds"
lib = { slow = "build/bnc_bank/views/bnc_bank_SS.lib", typical = "build/bnc_bank/views/bnc_bank_TT.lib", fast = "build/bnc_bank/views/bnc_bank_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "each external reset reaches only the two stages of its own reset synchronizer, which it clears asynchronously; the synchronized reset leaves the second stage on its own clock"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP state, instruction, SCAN_CFG, MBIST_CTRL and TDO flops asynchronously, as IEEE 1149.1 allows, because TCK is stopped in functional use; its release is unsynchronized and safe only because TCK is stopped or TMS is held high at release, which keeps the controller in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["accept", "bist_busy"]
reason = "core ready and BIST busy levels for the STATUS register, each through a two-stage synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_cfg.request", "cfg_ack", "cfg_need"]
reason = "configuration four-phase handshake: the request enters a two-stage synchronizer on clk, the acknowledge and the core's need for a copy each enter one on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_events.request", "u_fabric.u_events.ack"]
reason = "event batch four-phase handshake: the request enters a two-stage synchronizer on hclk and the acknowledge one on clk"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_run_tck", "u_mbist.done"]
reason = "MBIST_CTRL.RUN enters a two-stage synchronizer on clk and the engine's DONE one on tck"

[[crossing]]
scheme = "synchroniser"
from = ["test_mode_tck", "cg_override_tck"]
reason = "SCAN_CFG test mode and clock-gate override enter two-stage synchronizers on clk and hclk"

[[crossing]]
scheme = "qualified"
from = ["cfg_scene", "cfg_inval"]
reason = "held copy of the scene box and invalidate flag, loaded on hclk only while the request is low and the acknowledge is seen low; the core reads it only in DRAIN, which it enters on the synchronized request and leaves when that falls, and applies it before it raises the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_fabric.batch"]
reason = "event batch, loaded on clk only while the acknowledge is seen low; the fabric adds it into the counters and forwards it to HRDATA only under batch_add, which follows from the synchronized request and holds the acknowledge high"

[[crossing]]
scheme = "qualified"
from = ["mbist_status", "bist_fail", "u_bank*.bist_fail", "u_mbist.recorded"]
reason = "BIST result, captured into the TAP data register only while the synchronized DONE is high, when the engine holds every result bit still"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "ahb_hresp"]
reason = "fixed burst shape and 64-byte-aligned node address on AXI; OKAY-only AHB-Lite slave"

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
