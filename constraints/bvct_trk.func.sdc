# Tracker partition, functional mode

# Core clock
# Each grade's configuration sets CLK_PERIOD, 8.333 ns at 120 MHz and 7.142 ns at 140 MHz.
set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# Hold scan_en low, since nothing shifts in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, so that the banks are enabled.
set_case_analysis 0 [get_ports scan_mode]

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# The top owns 60% of the period on each boundary path and the partition 40%, 4.285 and 2.857 ns at 140 MHz.
# The top's side crosses up to 400 um of channel to the broadcast and return registers south of the partition,
# while the partition's side ends at a register next to its pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {0.6 * $clk_period}]

# Broadcast inputs
set_input_delay {*}$core -max $outside [get_ports bc_*]
set_input_delay {*}$core -min 0.0 [get_ports bc_*]

# Synchronized core reset
# The top releases rst_n from its reset synchronizer on a clk edge, so it is timed like the broadcast inputs.
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Return outputs
set_output_delay {*}$core -max $outside [get_ports rt_*]
set_output_delay {*}$core -min 0.0 [get_ports rt_*]

# Scan chains
set_input_delay {*}$core -max $outside [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
