# Placement stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source $flow_dir/$level/setup.tcl

# Read the floorplan, the functional constraints and the 5% derates
stage_banner "read 1_floorplan"
read_views slow
read_db $build_dir/1_floorplan.odb
apply_kit_setup
read_constraints $func_sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread cells where the level asks for it
if {[info exists place_padding]} {
    set_placement_padding -global -left $place_padding -right $place_padding
}

# Place once to find where the flops lie, swelling cells where routes crowd if the level asks for it
stage_banner "global placement"
set place_options [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$place_options -density $place_density

# Stitch the chains by location, then place again around the new nets
stage_banner "scan chains"
stitch_scan_chains $scan_chains
global_placement -incremental -timing_driven -density $place_density

# Add the spare clusters once the chains are stitched, so that no chain takes a spare flop
stage_banner "spare cells"
insert_spares

# Buffer the ports, then repair slew, load and fanout
stage_banner "repair"
buffer_ports
estimate_parasitics -placement
repair_design

# Legalize
stage_banner "detailed placement"
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
stage_banner "timing"
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 2 -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

# Checks
stage_banner "checks"
check_constrained
check_macros
check_supplies
report_spares
check_spares

write_stage 2_place
