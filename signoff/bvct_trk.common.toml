# Tracker partition sign-off, common to both grades

[files]
synth = "build/bvct_trk/synth.v"
def = "build/bvct_trk/6_final.def"
gds = "build/bvct_trk/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# Port budgets of the partition: the top owns 60% of each boundary path
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 20

# The table SRAM of the top, which the testbench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
