include = "signoff/iwc.limits.toml"
design = "designs/iwc.json"

# The slice's views come from its last built stage.
[vars]
slice_views = "build/iwc_slice/views"

[files]
synth = "build/iwc/synth.v"
def = "build/iwc/final.def"
gds = "build/iwc/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iwc.sdc"]
vars = { MESH_PERIOD_PS = "869.5" }

[[mode]]
name = "shift"
sdc = ["constraints/iwc.sdc"]
vars = { MESH_PERIOD_PS = "869.5" }

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "iwc_slice"
lef = "$slice_views/iwc_slice.lef"
gds = "build/iwc_slice/final.gds"
lib = { slow = "$slice_views/iwc_slice_slow.lib", typical = "$slice_views/iwc_slice_typical.lib", fast = "$slice_views/iwc_slice_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_image.req", "u_ring.u_image.ack", "u_ring.u_image.need",
        "u_ring.u_status.req", "u_ring.u_status.ack", "u_ring.u_status.need"]
reason = "toggle handshakes of the register image and the status, each toggle into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_image.hold", "u_ring.u_status.hold"]
reason = "held words, taken only in the cycle that the synchronized toggle marks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw resets around their synchronizers so that the tester controls them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
