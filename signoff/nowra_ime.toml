# ============================================================================
# nowra_ime.toml
# Sign-off configuration of the flat block
# ============================================================================

include = "signoff/nowra_ime.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/nowra_ime.synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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

# Structure

[[allow]]
what   = "unread_input"
names  = ["seed_data[5]", "seed_data[6]", "seed_data[7]"]
reason = "reserved bits of the seed word, zero by the interface"

[[allow]]
what   = "constant_output"
names  = ["res_data[115]", "res_data[116]", "res_data[117]", "res_data[118]", "res_data[119]", "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]"]
reason = "reserved bits of the result word, zero by the interface"
