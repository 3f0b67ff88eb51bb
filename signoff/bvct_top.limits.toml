# Bitterling-VCT top level (bvct_top): limits from the specification.
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                  # twice the top's own estimate of 11,000 instances

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; each partition holds the other half

[routing]
top_layer = "TopMetal2"        # the top routes to TopMetal2

# Core clock, functional mode: 120 MHz, 250 ps setup and 50 ps hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Ring clock, functional mode: 25 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Ingress: 3.3 ns input delay; in_ready is held to the output budget of the core clock
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.75]

# Egress: 3.75 ns output delay
[[timing.port]]
name = "eg_*"
modes = ["func"]
output_ns = [0.0, 3.75]

# Register ring: 18 ns in and out, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Throughput: one sweep of 512 tones x 3 disturbers, first estimate accepted to last coefficient out (about 1,560)
[[goal]]
figure = "bench_sweep_cycles"
max = 1562

# Outline frozen with the RTL: 3,460.32 x 1,701.00 um, four partitions in a row with 30.24 um channels over the strip, about 2:1
[[goal]]
figure = "die_area_um2"
max = 5886005

# Workload power, typical corner: release 3.0's 178.77 mW less the row buffers' estimate
[[goal]]
figure = "power_mw"
max = 165.7
