# Sign-off of the top built from the patched RTL, 120 MHz grade
include = ["signoff/bvct_top.limits.toml", "signoff/bvct_top.common.toml", "signoff/bvct_top_eco.common.toml", "signoff/bvct_top_eco.faults.toml"]
design = "designs/bvct_top_eco.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/bvct_top.func.sdc"]
vars = { CLK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/bvct_top.shift.sdc"]

# The partition, with the power of its own sign-off run at this grade
[[macro]]
name = "bvct_trk"
lef = "build/bvct_trk/final/bvct_trk.lef"
gds = "build/bvct_trk/6_final.gds"
lib = { slow = "build/bvct_trk/final/bvct_trk_slow.lib", typical = "build/bvct_trk/final/bvct_trk_typ.lib", fast = "build/bvct_trk/final/bvct_trk_fast.lib" }
report = "build/signoff/bvct_trk/report.json"
