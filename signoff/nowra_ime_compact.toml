# ============================================================================
# nowra_ime_compact.toml
# Sign-off of the compact derivative
# ============================================================================

include  = ["signoff/nowra_ime.limits.toml", "signoff/nowra_ime_compact_power.toml"]
name     = "nowra_ime-compact"
design   = "status/design.json"
patience = 3

# The release 1.6 netlist, laid out afresh on the compact outline
[files]
synth = "build/status/synth/nowra_ime.synth.v"
def   = "build/compact/layout/final.def"
gds   = "build/compact/layout/final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.cfg_toggle_reg", "u_ring_node.started", "u_cfg_sync.ring_cfg_request_seen", "u_cfg_sync.ring_status_seen", "u_cfg_sync.status_toggle", "u_cfg_sync.cfg_request_toggle"]
reason = "toggles of the configuration, status and request handshakes, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.weight", "u_ring_node.enable", "u_ring_node.field_bias", "u_cfg_sync.status_hold"]
reason = "held words, copied only in the cycle after their synchronized toggle changes (the specification, section 7.3); the field bias crosses with the enable as bits 7 to 1 of the control word"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "core reset into its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes  = ["func"]
reason = "ring reset into its synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "the synchronizer asserts its output at once through its flops' asynchronous clear, so the raw reset reaches the synchronous resets of its domain and the ready and valid gates while it asserts; every such register is then held in reset for at least two more edges, and the release is synchronized (the specification, section 2.3)"

# Scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL only ties the scan outputs low"

# Scan ports in the functional mode

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name      = ["scan_ring_in", "scan_ring_out"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Power

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
# Every SRAM is charged as accessed in every cycle, which is no less than the
# estimates give for any one of them (2.5 mW accessed, 0.1 mW idle)
macro_mw.fakeram7_64x256 = 2.5

# Structure

[[allow]]
what   = "unread_input"
names  = ["seed_data[5]", "seed_data[6]", "seed_data[7]"]
reason = "reserved bits of the seed word, zero by the interface"

[[allow]]
what   = "constant_output"
names  = ["res_data[115]", "res_data[116]", "res_data[117]", "res_data[118]", "res_data[119]", "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]"]
reason = "reserved bits of the result word, zero by the interface"

# Outline

# The die of the 60% rule: a 292.842 x 195.210 um core at (1.08, 1.08)
# gives 295.002 x 197.370 um. The locked limit of 67,000 um2 still applies.
[[goal]]
figure = "die_area_um2"
max    = 58225.5
