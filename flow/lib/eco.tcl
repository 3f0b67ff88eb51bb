# ECO stage on the routed design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
source $flow_dir/$level/setup.tcl
set shift_sdc $root_dir/constraints/$design.shift.sdc
source $flow_dir/lib/eco_timing.tcl

# Read the routed design with both modes at the slow and fast corners
stage_banner "read 5_route"
foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
}
read_db $build_dir/5_route.odb
apply_kit_setup
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
set_mode shift
read_constraints $shift_sdc
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode \
            -liberty [lmap file $lib_files($corner) {file rootname [file tail $file]}]
    }
}
set_scene func_slow
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Time the routes as extracted
stage_banner "timing before the ECO"
read_corner_parasitics
report_scene_slacks

# Make the level's edits among the routes
stage_banner "edits"
remove_fillers
global_route -start_incremental
source $flow_dir/$level/eco.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_eco_congestion.rpt

# Route the edits in detail and mend what markers are left
stage_banner "detailed route"
detailed_route -output_drc $build_dir/5_eco_drc.rpt -verbose 1
set markers [route_mend_markers]
set faults [route_wiring_faults]
set antennas [check_antennas]
puts "detailed route: $markers markers, $faults wiring faults, $antennas antenna violations"

# Fill the rows again with plain fill cells
stage_banner "fill"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Time the routes as extracted after the edits
stage_banner "timing after the ECO"
read_corner_parasitics
lassign [report_scene_slacks] setup hold
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_design_area

# Checks
stage_banner "checks"
if {$markers > 0 || $faults > 0 || $antennas > 0} {
    fail "the ECO leaves $markers markers, $faults wiring faults and $antennas antenna violations"
}
if {$setup < 0 || $hold < 0} {
    fail [format "the ECO leaves %.3f ns of setup and %.3f ns of hold slack" $setup $hold]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set over_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
if {$over_limits > 0} {
    fail "$over_limits pins are beyond their slew, load or fanout limits"
}
check_macros
check_supplies
check_spares

write_stage 5_eco
