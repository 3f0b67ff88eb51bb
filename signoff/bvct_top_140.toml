# Top-level sign-off, 140 MHz grade
include = ["signoff/bvct_top_140.limits.toml", "signoff/bvct_top.common.toml"]
design = "designs/bvct_top_140.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/bvct_top.func.sdc"]
vars = { CLK_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/bvct_top.shift.sdc"]
