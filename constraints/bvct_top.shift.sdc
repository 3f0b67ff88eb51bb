# Top level, scan shift

# Core clock at the shift rate
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock at the shift rate
set ring_period 40.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# Hold scan_mode high for the whole test, which bypasses the reset synchronizers. scan_en is timed below.
set_case_analysis 1 [get_ports scan_mode]

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Ingress, with the functional delays
set_input_delay {*}$core -max 3.3 [get_ports {in_valid in_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_data*}]
set_output_delay {*}$core -max 3.75 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# Egress
set_output_delay {*}$core -max 3.75 [get_ports eg_*]
set_output_delay {*}$core -min 0.0 [get_ports eg_*]

# Register ring
set_input_delay {*}$ring -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Scan enable
# scan_en reaches flip-flops of both clocks, so the tester times it against each.
set_input_delay {*}$core -max [expr {0.25 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring -max [expr {0.25 * $ring_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports scan_en]

# Scan chains
# Give the tester a quarter of the period at each chain end, as in functional operation.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.25 * $clk_period}] $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max [expr {0.25 * $clk_period}] $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$ring -max [expr {0.25 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max [expr {0.25 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# Resets
# Count each reset from its own clock's edge, so that the bounds below have a start.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
# Assert rst_n asynchronously. With the synchronizer bypassed it reaches every core flip-flop, so bound it to a
# shift period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Leave the removal of the raw pin untimed. In test mode the tester holds rst_n deasserted, or changes it only
# with both clocks stopped (integration page, section "Test mode"), so no clock edge comes near its release.
set_false_path -hold -from [get_ports rst_n]
# Assert ring_rst_n asynchronously. With the synchronizer bypassed it reaches every ring flip-flop, so bound it to
# a shift period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Leave the removal of the raw pin untimed, for the same test mode rule as rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossing
set request_sync [get_pins {*u_ring_crossing.u_sync_request.stage1*/D}]
set held [get_pins {*u_ring_crossing.held_*/CLK}]

# Bound the request into its two-stage synchronizer to one shift period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
# The synchronizer takes the request at any time, so it has no hold to keep.
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync
# Bound the held address and data to one shift period. They stay still while the request is high, and the core
# reads them two edges after the synchronized request.
set_max_delay $clk_period -ignore_clock_latency -from $held -to [get_clocks clk]
# The held words change only as a new request rises, two core edges before the core may read them, so they keep no hold.
set_false_path -hold -from $held -to [get_clocks clk]

# Core to ring crossing
set level_syncs [get_pins {*u_ring_crossing.u_sync_acknowledge.stage1*/D *u_ring_crossing.u_sync_core_ready.stage1*/D *u_ring_crossing.u_sync_swap_pending.stage1*/D}]
set answer [get_pins {*u_ring_crossing.answer_*/CLK}]

# Bound the acknowledge, core ready and swap pending levels into their two-stage synchronizers to one shift period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $level_syncs
# The synchronizers take these levels at any time, so they have no hold to keep.
set_false_path -hold -from [get_clocks clk] -to $level_syncs
# Bound the answer to one shift period. It stays still from the access to the next request, and the ring reads it
# only after the synchronized acknowledge.
set_max_delay $clk_period -ignore_clock_latency -from $answer -to [get_clocks ring_clk]
# The answer changes only at the access, two ring edges before the ring may read it, so it keeps no hold.
set_false_path -hold -from $answer -to [get_clocks ring_clk]
