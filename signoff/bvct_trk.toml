# Tracker partition sign-off, 120 MHz grade
include = ["signoff/bvct_trk.limits.toml", "signoff/bvct_trk.common.toml"]
design = "designs/bvct_trk.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/bvct_trk.func.sdc"]
vars = { CLK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/bvct_trk.shift.sdc"]
