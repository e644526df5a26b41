include = "signoff/iwc_slice.limits.toml"
design = "designs/iwc_slice.json"

[files]
synth = "build/iwc_slice/synth.v"
def = "build/iwc_slice/eco.def"
gds = "build/iwc_slice/eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iwc_slice.sdc"]
vars = { MESH_PERIOD_PS = "869.5" }

[[mode]]
name = "shift"
sdc = ["constraints/iwc_slice.sdc"]
vars = { MESH_PERIOD_PS = "869.5" }

# PORT BUDGETS
# Every slice port is registered on both sides: 60% of the period outside, 40% inside.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
