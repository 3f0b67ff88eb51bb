# Release 3.3's top, common to both grades: the last order error built from spare cells on release 3.2's routed top

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/bvct_top/6_final.def"
gds = "build/eco/bvct_top/6_final.gds"

# Release 3.2's routed top is the start. The change only rewires spare cells
# in the lower metal layers: every cell stays where it was with its master,
# and every layer from Metal4 up is as it was.
[frozen]
start = "build/bvct_top/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "a metal-only change: the last order error is spare cells of release 3.2 joined by new wiring on Metal1 to Metal3 and Via1 to Via2"

# The change's own targets: not one cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
