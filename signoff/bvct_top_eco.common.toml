# The top built from the patched RTL, common to both grades

[files]
synth = "build/bvct_top/synth.v"
def = "build/bvct_top/6_final.def"
gds = "build/bvct_top/6_final.gds"
