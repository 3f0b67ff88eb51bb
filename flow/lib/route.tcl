# Routing stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
source $flow_dir/$level/setup.tcl
set shift_sdc $root_dir/constraints/$design.shift.sdc
set rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Return the total overflow of the last global route's congestion report
proc route_overflow {log} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
        fail "global route printed no congestion report"
    }
    return $overflow
}

# Print the worst slacks of each scene, and return the worst setup and hold
proc report_scene_slacks {} {
    set worst_setup 1e9
    set worst_hold 1e9
    foreach scene [get_scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "slack %-10s setup %7.3f hold %7.3f" [get_name $scene] $setup $hold]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    return [list $worst_setup $worst_hold]
}

# Read the clock tree with both modes at the slow and fast corners
stage_banner "read 3_cts"
foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
}
read_db $build_dir/3_cts.odb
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
set block [ord::get_db_block]

# Check the tracks on the cells' pin grid, 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} {
        fail "$layer has no tracks"
    }
    set x_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
    set y_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
    if {abs($x_pitch - 0.48) > 1e-6 || abs($y_pitch - 0.42) > 1e-6} {
        fail "$layer tracks are $x_pitch x $y_pitch um"
    }
}
puts "tracks: Metal1 to Metal5 on 0.48 x 0.42 um"

# Put a diode beside each input pin. The top reaches these pins over up to
# 400 um of channel, and the diode's area, which the abstract states, keeps
# those wires within the antenna ratio without diodes at the top.
stage_banner "port diodes"
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
    $diode setLocation [$box xMin] [expr {[$box yMax] + [$diode_master getHeight]}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
    incr diodes
}
global_connect
detailed_placement
puts "port diodes: $diodes"

# Make the level's own preparations for routing, where it has any
if {[file exists $flow_dir/$level/route.tcl]} {
    stage_banner "preparations of $level"
    source $flow_dir/$level/route.tcl
}

# Route globally, keeping back the level's share of each layer for the detailed router
stage_banner "global route"
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $build_dir/5_route_congestion.rpt
with_output_to_variable route_log {
    global_route -allow_congestion -congestion_iterations 100 -verbose -congestion_report_file $congestion_report
}
puts $route_log
puts "global route: [route_overflow $route_log] tracks of overflow"

# Repair on the global routes
stage_banner "repair on global routes"
estimate_parasitics -global_routing
report_scene_slacks
global_route -start_incremental

# Repair the nets of ports under case analysis too. Both modes hold scan_mode
# constant, and a plain repair leaves the slew of its tree alone.
repair_design_with_case_ports
repair_timing -setup -setup_margin $::kit_setup_margin(route)
repair_timing -hold -hold_margin 0.1
detailed_placement
with_output_to_variable route_log {
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion_report
}
puts $route_log

# Stop unless the routes fit and timing is within reach of the routed repair
estimate_parasitics -global_routing
set overflow [route_overflow $route_log]
lassign [report_scene_slacks] setup hold
puts [format "global route: %d tracks of overflow, worst setup %.3f ns, worst hold %.3f ns" $overflow $setup $hold]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
if {$overflow > 0} {
    fail "global route leaves $overflow tracks of overflow (see $congestion_report)"
}
if {$setup < -0.1 || $hold < -0.05} {
    fail "timing on global routes is too far from met for detailed routing"
}
write_db $build_dir/5_1_grt.odb

# Repair antennas on the global routes, with 30% of each ratio in hand
stage_banner "antennas"
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# Route in detail and mend what markers are left
stage_banner "detailed route"
detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1
set markers [route_mend_markers]
set faults [route_wiring_faults]
set antennas [check_antennas]
puts "detailed route: $markers markers, $faults wiring faults, $antennas antenna violations"

# Fill the rows with plain fill cells. Decap cells break Metal1 spacing (M1.b).
stage_banner "fill"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Report timing on the extracted routes
stage_banner "timing"
extract_for_timing $rules_file
lassign [report_scene_slacks] setup hold
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_clock_latency -digits 3
report_design_area

# Checks
stage_banner "checks"
if {$markers > 0 || $faults > 0 || $antennas > 0} {
    fail "routing leaves $markers markers, $faults wiring faults and $antennas antenna violations"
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

write_stage 5_route
