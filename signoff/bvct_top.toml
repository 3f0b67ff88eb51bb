# Top-level sign-off, 120 MHz grade
include = ["signoff/bvct_top.limits.toml", "signoff/bvct_top.common.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/bvct_top.func.sdc"]
vars = { CLK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/bvct_top.shift.sdc"]
