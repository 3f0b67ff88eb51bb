# Top-level sign-off
include = "signoff/bvct_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bvct_top/synth.v"
def = "build/bvct_top/6_final.def"
gds = "build/bvct_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bvct_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvct_top.shift.sdc"]

[[macro]]
name = "bvct_trk"
lef = "build/bvct_trk/final/bvct_trk.lef"
gds = "build/bvct_trk/6_final.gds"
lib = { slow = "build/bvct_trk/final/bvct_trk_slow.lib", typical = "build/bvct_trk/final/bvct_trk_typ.lib", fast = "build/bvct_trk/final/bvct_trk_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# Drive and load of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains: a quarter of the period for the tester at each end
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

# Scan shift keeps the functional delays of the data ports
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]
