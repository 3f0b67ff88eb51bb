# Functional ECO on a released routed level

source [file join [file dirname [info script]] .. lib common.tcl]
source $flow_dir/$level/setup.tcl
set start_db $::env(START)
set edits $::env(EDITS)
set shift_sdc $root_dir/constraints/$design.shift.sdc
set rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
file mkdir $build_dir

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

# Extract the routes and annotate each corner as sign-off does, with 12%
# more capacitance than the rules at the slow corner and 12% less at the fast
proc read_corner_parasitics {} {
    extract_parasitics -ext_model_file $::rules_file
    set spef $::build_dir/5_eco.spef
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        if {$scaled eq $text} {
            fail "the extracted SPEF has no capacitance unit of 1 PF"
        }
        set corner_spef $::build_dir/5_eco_$corner.spef
        set handle [open $corner_spef w]
        puts -nonewline $handle $scaled
        close $handle
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $corner_spef
        }
    }
}

# Edit helpers
# New cells and the nets whose pins change are listed in ::new_cells and
# ::touched_nets. A name given for a net that doesn't exist creates it. A new
# cell's output net takes the cell's name with _net added, since Verilog keeps
# one name space for both.
set new_cells {}
set new_flops {}
array set touched_nets {}
array set anchors {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $inst_name/$pin"
    }
    return $iterm
}

proc net_of {inst_name pin} {
    set net [[find_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} {
        fail "$inst_name/$pin is not connected"
    }
    return [$net getName]
}

proc driver_of {inst_name pin master} {
    set net [[find_iterm $inst_name $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] ne $master} {
                fail "$inst_name/$pin is driven by [$driver getName], a [[$driver getMaster] getName], not a $master"
            }
            return [$driver getName]
        }
    }
    fail "$inst_name/$pin has no driver"
}

proc get_or_make_net {name} {
    set block [ord::get_db_block]
    if {[string match eco_* $name] && ![string match *_net $name]} {
        set name ${name}_net
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    set ::touched_nets($name) 1
    return $net
}

proc connect_pin {iterm net_name} {
    set net [get_or_make_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set ::touched_nets([$old getName]) 1
        $iterm disconnect
    }
    $iterm connect $net
}

proc add_cell {name master connections} {
    set block [ord::get_db_block]
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} {
        fail "no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        fail "instance $name exists already"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    foreach {pin net_name} $connections {
        connect_pin [find_iterm $name $pin] $net_name
    }
    lappend ::new_cells $name
    return $inst
}

proc add_flop {name data output} {
    add_cell $name sg13g2_sdfrbpq_1 [list D $data Q $output]
    lappend ::new_flops $name
}

proc move_pin {inst_name pin net_name} {
    connect_pin [find_iterm $inst_name $pin] $net_name
}

# Put a new gate in front of an input pin: OLD names the pin's net, OUT the
# new net between the gate and the pin. A gate in front of a macro's pin is
# placed at the pin, so that the old driver keeps the long wire.
proc gate_pin {inst_name pin name master connections} {
    set old [net_of $inst_name $pin]
    set wired {}
    foreach {gate_pin net_name} $connections {
        lappend wired $gate_pin [string map [list OLD $old OUT $name] $net_name]
    }
    add_cell $name $master $wired
    set iterm [find_iterm $inst_name $pin]
    if {[[[find_inst $inst_name] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        set ::anchors($name) [list $x $y]
    }
    move_pin $inst_name $pin $name
}

proc flop_stem {name} {
    regsub {^.*\.} [regsub {\$.*$} $name ""] "" stem
    return $stem
}

# Stitch new scan flops into the chain in front of a flop
proc stitch_before {inst_name flops} {
    set chain_in [net_of $inst_name SCD]
    foreach flop $flops {
        move_pin $flop SCD $chain_in
        set chain_in [net_of $flop Q]
    }
    move_pin $inst_name SCD $chain_in
}

# Return the center of a net's placed pins, without those of the skipped cells
proc net_center {net skip} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] in $skip || ![$inst isPlaced]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    return [list $count $sum_x $sum_y]
}

# Place each new cell at the center of the placed pins on its nets, the cells
# with most placed neighbours first, after the gates at macro pins
proc place_new_cells {} {
    set waiting $::new_cells
    foreach name [array names ::anchors] {
        set inst [find_inst $name]
        $inst setLocation {*}$::anchors($name)
        $inst setPlacementStatus PLACED
        set waiting [lsearch -all -inline -exact -not $waiting $name]
    }
    while {[llength $waiting] > 0} {
        set best ""
        set best_count 0
        foreach name $waiting {
            set count 0
            set sum_x 0
            set sum_y 0
            foreach iterm [[find_inst $name] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                lassign [net_center $net [list $name]] n x y
                incr count $n
                incr sum_x $x
                incr sum_y $y
            }
            if {$count > $best_count} {
                set best $name
                set best_count $count
                set best_x [expr {$sum_x / $count}]
                set best_y [expr {$sum_y / $count}]
            }
        }
        if {$best eq ""} {
            fail "new cells without placed neighbours: $waiting"
        }
        set inst [find_inst $best]
        $inst setLocation $best_x $best_y
        $inst setPlacementStatus PLACED
        set waiting [lsearch -all -inline -exact -not $waiting $best]
    }
}

# Hang a new flop's pin on the nearest net of a tree that has room for one
# more load under the fanout limit of 8
proc attach_to_tree {flop pin nets} {
    lassign [[find_inst $flop] getLocation] x y
    set best ""
    set best_distance 1e18
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads >= 8} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} {
                    set best $name
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        fail "no net with room for $flop/$pin"
    }
    move_pin $flop $pin $best
    puts [format "%s/%s on %s, driver %.1f um away" $flop $pin $best [ord::dbu_to_microns $best_distance]]
    return $best
}

# Move a flop next to the driver of its clock leaf, to keep the leaf's wire short
proc move_to_driver {flop net_name} {
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            [find_inst $flop] setLocation {*}[[$iterm getInst] getLocation]
        }
    }
}

# List the nets on a pin of the core domain's flops whose driver's name
# matches. Flops without a reset have their reset pin tied off, so only those
# with one count.
proc tree_nets {pin driver_pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^u_(sequencer|ingress|egress|registers|qr_table)\..*\$_DFFE?_P[PN][01]} [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp $driver_pattern [[$driver getInst] getName]]} {
                lappend names [$net getName]
            }
        }
    }
    return [lsort -unique $names]
}

# Read the released design with both modes at the slow and fast corners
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

# Record every start cell's place and the fill cells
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

# Take out the fill, and record the global routes for the incremental update
stage_banner "edits"
remove_fillers
global_route -start_incremental
source $edits
puts "edits: [llength $new_cells] new cells, [llength $new_flops] of them flops"

# Place the new cells near their loads. Hang each new flop on the nearest
# clock leaf with room and move it beside that leaf's driver, then take the
# nearest reset and scan enable nets with room.
stage_banner "placement of the new cells"
place_new_cells
set clock_leaves [tree_nets CLK {^clkbuf_leaf_[0-9]+_clk$}]
set reset_nets [tree_nets RESET_B .]
set scan_enables [tree_nets SCE .]
foreach flop $new_flops {
    move_to_driver $flop [attach_to_tree $flop CLK $clock_leaves]
    attach_to_tree $flop RESET_B $reset_nets
    attach_to_tree $flop SCE $scan_enables
}

# Stop here with the edited netlist only, for a quick equivalence check
if {[info exists ::env(NETLIST_ONLY)]} {
    write_def $build_dir/edits.def
    puts "wrote $build_dir/edits.def"
    exit
}

# Legalize only the new cells: every start cell is locked meanwhile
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

# Put back every fill cell that no new cell overlaps, under its own name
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

# Route the touched nets again, from scratch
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

# Fill what the new cells left of the removed fill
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

# Checks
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
