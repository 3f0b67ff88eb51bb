# Bitterling-VCT tracker partition (bvct_trk): limits from the specification.
kind = "block"
kit = "ihp-sg13g2"
cells = 29000                  # twice the partition's own estimate of 14,500 instances

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the top holds the other half

[routing]
top_layer = "Metal5"           # partitions route Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

# Core clock, functional mode: 120 MHz, 250 ps setup and 50 ps hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Outline frozen with the RTL: 830.40 x 1,262.52 um, from 52% starting utilization of the core less the banks and their halos
[[goal]]
figure = "die_area_um2"
max = 1048397

# Workload power, typical corner: release 3.0's 39.99 mW less the row buffers' estimate
[[goal]]
figure = "power_mw"
max = 36.9
