# Tracker partition sign-off, 140 MHz grade
include = ["signoff/bvct_trk_140.limits.toml", "signoff/bvct_trk.common.toml"]
design = "designs/bvct_trk_140.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/bvct_trk.func.sdc"]
vars = { CLK_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/bvct_trk.shift.sdc"]
