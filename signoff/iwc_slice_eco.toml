# The locked limits bind the base clock's setup uncertainty from below (0.0261 ns), so the
# revision reads its own copy of them, equal but for the period and its 3% uncertainty.
include = "signoff/iwc_slice_eco.limits.toml"
design = "designs/iwc_slice.json"

[vars]
build = "build"

[files]
synth = "$build/iwc_slice/synth.v"
def = "$build/iwc_slice/rev120.def"
gds = "$build/iwc_slice/rev120.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iwc_slice.sdc"]
vars = { MESH_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/iwc_slice.sdc"]
vars = { MESH_PERIOD_PS = "833.3" }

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

# FROZEN BASE
# Macro placement and the power grid share their layers with the signal wires here, so they
# are compared by the revision's own check (make rev120-checks).
[frozen]
start = "$build/iwc_slice/eco.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 1.20 GHz revision only resizes, swaps, buffers and moves cells of the routed base"

# ECO BUDGET
# At most 4% of the base's standard cells may change. The base count is the revision's less
# the cells added and plus those removed; a cell both resized and moved counts twice here.
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0

[power]
# The workload runs the mesh clock at the revision's period.
workload = "+test=workload +period_ns=0.8333"
