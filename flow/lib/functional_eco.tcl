# Functional ECO on a routed level

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl
source $flow_dir/lib/eco_timing.tcl
source $flow_dir/lib/eco_edit.tcl
set start_db $::env(START)
set edits $::env(EDITS)
file mkdir $build_dir

# Read the start design with both modes at the slow and fast corners
stage_banner "read $start_db"
foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
}
read_db $start_db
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
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Record every start cell's place, and the fill cells
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
    set start_place([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set fill_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        lappend fill_cells [list [$inst getName] {*}$start_place([$inst getName])]
    }
}
puts "start: [array size start_place] cells, [llength $fill_cells] of them fill"

# Remove the fill and make the edits
# The incremental global route starts before the edits, so that it sees
# which nets they change.
stage_banner "edits"
remove_fillers
global_route -start_incremental
source $edits
puts "edits: [llength $new_cells] new cells, [llength $new_flops] of them flops"

# Place the new cells near their loads
stage_banner "placement of the new cells"
place_new_cells

# Hang each new flop on the trees of the core domain
# Only flops with a reset count, since the others have their reset pin tied
# off. A new flop stands on the driver of its clock leaf, then takes the
# nearest reset and scan enable nets with room.
set core_flops {^u_(sequencer|ingress|egress|registers|qr_table)\..*\$_DFFE?_P[PN][01]}
set clock_leaves [tree_nets CLK $core_flops {^clkbuf_leaf_[0-9]+_clk$}]
set reset_nets [tree_nets RESET_B $core_flops .]
set scan_enables [tree_nets SCE $core_flops .]
foreach flop $new_flops {
    move_to_driver $flop [attach_to_tree $flop CLK $clock_leaves]
    attach_to_tree $flop RESET_B $reset_nets
    attach_to_tree $flop SCE $scan_enables
}

# Stop with the edited netlist only, for a quick equivalence check
if {[info exists ::env(NETLIST_ONLY)]} {
    write_def $build_dir/edits.def
    puts "wrote $build_dir/edits.def"
    exit
}

# Legalize the new cells with every start cell locked
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_cells} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_place($name)]} {
        $inst setPlacementStatus [lindex $start_place($name) 4]
    }
}
foreach name $new_cells {
    lassign [inst_box [find_inst $name]] x0 y0
    puts [format "placed %-40s %-18s at %8.2f %8.2f" $name [[[find_inst $name] getMaster] getName] $x0 $y0]
}

# Restore the fill that no new cell overlaps, under its own name
set removed_fill {}
foreach fill $fill_cells {
    lassign $fill name master x y orient status
    set fill_master [[ord::get_db] findMaster $master]
    set x1 [expr {$x + [$fill_master getWidth]}]
    set y1 [expr {$y + [$fill_master getHeight]}]
    set covered 0
    foreach cell $new_cells {
        set box [[find_inst $cell] getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
            set covered 1
            break
        }
    }
    if {$covered} {
        lappend removed_fill $name
        continue
    }
    set inst [odb::dbInst_create $block $fill_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
puts "fill: [llength $removed_fill] fill cells removed where new cells stand"
global_connect

# Route the touched nets again from scratch
stage_banner "routing of the touched nets"
foreach name [lsort [array names touched_nets]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/5_eco_congestion.rpt
detailed_route -output_drc $build_dir/5_eco_drc.rpt -verbose 1
set markers [route_mend_markers]
set faults [route_wiring_faults]
set antennas [check_antennas]
puts "detailed route: $markers markers, $faults wiring faults, $antennas antenna violations"

# Fill the gaps that the new cells left
stage_banner "fill"
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose

# Count the changes against the start
stage_banner "changes"
set added 0
set moved {}
set resized {}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_place($name)]} {
        incr added
        continue
    }
    lappend present $name
    lassign $start_place($name) master x y
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
        lappend moved $name
    }
}
set removed [expr {[array size start_place] - [llength $present]}]
puts "changes: $added cells added ([llength $new_cells] of the edits), $removed removed\
    ([llength $removed_fill] fill), [llength $resized] resized, [llength $moved] start cells moved,\
    [array size touched_nets] nets rerouted"

# Write the counts, the removed fill and the new flops
set handle [open $build_dir/eco_changes.txt w]
puts $handle "cells_added $added"
puts $handle "cells_removed $removed"
puts $handle "fill_removed [llength $removed_fill]"
puts $handle "cells_resized [llength $resized]"
puts $handle "cells_moved [llength $moved]"
puts $handle "nets_touched [array size touched_nets]"
foreach name $removed_fill {
    puts $handle "removed_fill $name"
}
foreach name $new_flops {
    puts $handle "new_flop $name"
}
close $handle

# Time the routes as extracted after the edits
stage_banner "timing after the ECO"
read_corner_parasitics
lassign [report_scene_slacks] setup hold
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set over_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
report_design_area

write_stage 5_eco

# Check the changes, routes and timing
stage_banner "checks"
if {[llength $moved] > 0 || [llength $resized] > 0} {
    fail "the ECO moved [llength $moved] and resized [llength $resized] start cells"
}
if {$removed != [llength $removed_fill]} {
    fail "the ECO removed [expr {$removed - [llength $removed_fill]}] start cells other than fill"
}
if {$markers > 0 || $faults > 0 || $antennas > 0} {
    fail "the ECO leaves $markers markers, $faults wiring faults and $antennas antenna violations"
}
if {$setup < 0 || $hold < 0} {
    fail [format "the ECO leaves %.3f ns of setup and %.3f ns of hold slack" $setup $hold]
}
if {$over_limits > 0} {
    fail "$over_limits pins are beyond their slew, load or fanout limits"
}
puts "ECO PASS"
