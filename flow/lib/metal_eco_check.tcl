# Metal-only ECO: the routed change

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
source $flow_dir/$level/setup.tcl
source $flow_dir/lib/eco_spares.tcl
source $flow_dir/lib/eco_timing.tcl
set spare_map $::env(SPARE_MAP)

# Read the spliced design with both modes at the slow and fast corners
stage_banner "read $build_dir/eco_spliced.def"
foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
}
foreach lef $lef_files {
    read_lef $lef
}
read_def $build_dir/eco_spliced.def
apply_kit_setup
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
set_mode shift
read_constraints $root_dir/constraints/$design.shift.sdc
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode \
            -liberty [lmap file $lib_files($corner) {file rootname [file tail $file]}]
    }
}
set_scene func_slow
set block [ord::get_db_block]

# Hold the cells to the start and the spares to the committed map
stage_banner "cells and spares"
eco_read_cells $build_dir/eco_cells.txt
eco_audit_cells
eco_read_clocks $build_dir/eco_clocks.txt
eco_audit_clocks
eco_read_attributes $build_dir/eco_attributes.txt
check_spares $spare_map

# Check the wiring
stage_banner "routing checks"
set markers [route_violation_count]
set faults [route_wiring_faults]
set antennas [check_antennas]
puts "eco routing: $markers markers, $faults wiring faults, $antennas antenna violations"

# Time the extracted routes in every mode and corner
stage_banner "timing after the change"
read_corner_parasitics
lassign [report_scene_slacks] setup hold
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 4 -digits 3
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 4 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set over_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]

write_stage 5_eco

# Stop on any fault
if {$markers > 0 || $faults > 0 || $antennas > 0} {
    fail "the change leaves $markers markers, $faults wiring faults and $antennas antenna violations"
}
if {$setup < 0 || $hold < 0} {
    fail [format "the change leaves %.3f ns of setup and %.3f ns of hold slack" $setup $hold]
}
if {$over_limits > 0} {
    fail "$over_limits pins are beyond their slew, load or fanout limits"
}
puts "ECO PASS"
