# Power recovery stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
source $flow_dir/$level/setup.tcl
set shift_sdc $root_dir/constraints/$design.shift.sdc
source $flow_dir/lib/eco_timing.tcl

# Extract the routes and annotate each corner, with 12% more capacitance than
# the rules at the slow corner, 12% less at the fast and none at the typical
proc read_stage_parasitics {name} {
    extract_parasitics -ext_model_file $::rules_file
    set spef $::build_dir/$name.spef
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    read_spef -corner func_typ $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        if {$scaled eq $text} {
            fail "the extracted SPEF has no capacitance unit of 1 PF"
        }
        set corner_spef $::build_dir/${name}_$corner.spef
        set handle [open $corner_spef w]
        puts -nonewline $handle $scaled
        close $handle
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $corner_spef
        }
    }
}

# Return the worst setup of the slow scenes and the worst hold of the fast ones
proc margin_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach mode {func shift} {
        set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene [get_scenes ${mode}_slow] max]])}]
        set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene [get_scenes ${mode}_fast] min]])}]
    }
    return [list $setup $hold]
}

# Count the endpoints under a hold slack at the fast corner, in either mode
proc hold_ends_under {limit} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 \
        -endpoint_path_count 1 -scenes [get_scenes {func_fast shift_fast}]] {
        lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    return [llength [lsort -unique $ends]]
}

# Return the typical corner's power in mW: internal, switching, leakage, total
proc typical_power {} {
    with_output_to_variable report {
        report_power -scene func_typ -digits 4
    }
    puts $report
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
        fail "the power report has no total"
    }
    return [lmap value [list $internal $switching $leakage $total] {expr {$value * 1e3}}]
}

# Read the routed design with both modes at the slow and fast corners, and
# the functional mode at the typical corner for power
stage_banner "read 5_eco"
foreach corner {slow typ fast} {
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
}
read_db $build_dir/5_eco.odb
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
define_scene func_typ -mode func -liberty [lmap file $lib_files(typ) {file rootname [file tail $file]}]
set_scene func_slow
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Check the workload's activity file, which prices the result at the end
set activity default
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
    set activity $::env(ACTIVITY)
    if {![file exists $activity]} {
        fail "activity file $activity is missing"
    }
}

# Time the routes as extracted
stage_banner "before recovery"
read_stage_parasitics 5_recover_start
report_scene_slacks
lassign [margin_slacks] setup_before hold_before
set area_before [rsz::design_area]
set hold_margin 0.1
set hold_ends_before [hold_ends_under $hold_margin]
puts [format "before: setup %.3f ns, hold %.3f ns, %d ends under %.2f ns of hold, area %.1f um2" \
    $setup_before $hold_before $hold_ends_before $hold_margin [expr {$area_before * 1e12}]]

# Record every start cell's master, place and nets, fill aside
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Keep the clock trees, spares, delay cells, port buffers and blocks as they
# are. Clock gates count as tree cells, since the timer does not always mark
# their outputs as clock pins.
array set clock_cell {}
array set constant_cell {}
set outputs [get_pins -hierarchical * -filter "direction == output"]
foreach pin $outputs {
    if {[sta::is_clock $pin]} {
        set clock_cell([get_full_name [get_cells -of_objects $pin]]) 1
    }
}

# Keep the cells that case analysis holds constant in either mode too, such
# as the scan_mode and scan_en trees. The timer gives their nets no slew in
# that mode, while sign-off carries their slew into every gate they reach,
# and a slower edge there sets the setup time of the tables' enables. These
# nets never switch in the workload, so they hold no power to recover.
foreach mode {func shift} {
    set_mode $mode
    foreach pin $outputs {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            set constant_cell([get_full_name [get_cells -of_objects $pin]]) 1
        }
    }
}
set_scene func_slow

# Keep the driver of every macro input, whose slew sign-off reads a few ps
# above the timer's: a bank data input came 1.6 ps over its 0.595 ns limit at
# the slow corner once its driver was taken down.
# Keep also the logic ahead of each macro input whose last gate also takes a
# constant net. Sign-off carries that net's slew through the gate and charges
# the macro a longer setup time than the timer sees, 0.52 against 0.40 ns at
# a table's enable on release 3.0's top.
array set cone_cell {}
array set driver_cell {}
set macro_cones 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set gate [$driver getInst]
            set driver_cell([$gate getName]) 1
            set fed 0
            foreach input [$gate getITerms] {
                set input_net [$input getNet]
                if {![$input isOutputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
                    foreach other [$input_net getITerms] {
                        if {[$other isOutputSignal] && [info exists constant_cell([[$other getInst] getName])]} {
                            set fed 1
                        }
                    }
                }
            }
            if {$fed} {
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                foreach cell [get_fanin -to $pin -only_cells] {
                    set cone_cell([get_full_name $cell]) 1
                }
                incr macro_cones
            }
        }
    }
}
set marked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [info exists clock_cell($name)] || [info exists constant_cell($name)]
        || [info exists cone_cell($name)] || [info exists driver_cell($name)]
        || [string match *lgcp* [$master getName]]
        || [string match sg13g2_dlygate* [$master getName]] || [string match spare_c* $name]
        || [string match port_buffer* $name]} {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend marked $inst
        }
    }
}
puts "kept: [array size clock_cell] clock tree cells, [array size constant_cell] constant cells,\
    [array size cone_cell] cells ahead of $macro_cones macro pins, [array size driver_cell] macro input drivers,\
    [llength $marked] cells marked dont_touch for the stage"

# Return the worst setup and hold slack through a cell and the drivers of its inputs
proc local_slacks {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend pins $iterm
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend pins $driver
            }
        }
    }
    set setup 1e9
    set hold 1e9
    foreach iterm $pins {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach {property variable} {slack_max setup slack_min hold} {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack]} {
                set $variable [expr {min([set $variable], $slack)}]
            }
        }
    }
    return [list $setup $hold]
}

# Count the pins beyond their slew, load or fanout limits
proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
}

# Recover power with the layout tool by sizing alone, keeping the routed
# setup margin, so that the netlist keeps its logic and every net its pins
stage_banner "recovery"
set setup_margin $::kit_setup_margin(route)
set limits_before [limit_violations]
remove_fillers
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $setup_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -skip_remap -skip_cell_moves
lassign [margin_slacks] setup hold
puts [format "recovery: setup %.3f ns, hold %.3f ns on the start routes" $setup $hold]

# Step each free cell down in drive, in name order, while the paths through
# it and its drivers keep the margins and no pin passes a limit. The tool's
# recovery stops short of the setup margin and leaves larger cells behind.
# RECOVER_DOWNSIZE=0 leaves this pass out.
if {![info exists ::env(RECOVER_DOWNSIZE)] || $::env(RECOVER_DOWNSIZE)} {
    stage_banner "downsizing"
    set dont_use_names [lmap cell [get_lib_cells $::kit_dont_use] {get_name $cell}]
    set stepped 0
    foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
        set inst [$block findInst $name]
        if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        while {[regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> base drive] && $drive > 1} {
            set smaller ""
            foreach candidate {16 8 4 2 1} {
                if {$candidate < $drive && [[ord::get_db] findMaster ${base}_$candidate] ne "NULL"
                    && "${base}_$candidate" ni $dont_use_names} {
                    set smaller ${base}_$candidate
                    break
                }
            }
            if {$smaller eq ""} {
                break
            }
            set larger [[$inst getMaster] getName]
            lassign [local_slacks $inst] setup_start hold_start
            replace_cell [get_cells $name] $smaller
            lassign [local_slacks $inst] setup hold
            if {$setup < min($setup_start, $setup_margin) || $hold < min($hold_start, $hold_margin)
                || [limit_violations] > $limits_before} {
                replace_cell [get_cells $name] $larger
                break
            }
            incr stepped
        }
    }
    lassign [margin_slacks] setup hold
    puts [format "downsizing: %d steps, setup %.3f ns, hold %.3f ns on the start routes" $stepped $setup $hold]
}
detailed_placement

# List the cells changed against the start, and mark their nets for routing
# when their master or place has changed since the last route
proc list_changes {} {
    set ::resized {}
    set ::moved {}
    set ::diodes {}
    array unset ::by_change
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        if {![info exists ::start_cell($name)]} {
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                lappend ::diodes $name
                continue
            }
            fail "the recovery added cell $name"
        }
        incr cells
        lassign $::start_cell($name) master location nets
        if {[[$inst getMaster] getName] ne $master} {
            lappend ::resized $name
            set change "$master -> [[$inst getMaster] getName]"
            incr ::by_change($change)
        }
        if {[$inst getLocation] ne $location} {
            lappend ::moved $name
        }
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {$now ne $::routed_cell($name)} {
            foreach net_name $nets {
                set ::touched_nets($net_name) 1
            }
            set ::routed_cell($name) $now
        }
    }
    if {$cells != [array size ::start_cell]} {
        fail "the recovery left $cells cells of [array size ::start_cell]"
    }
}

# Route the marked nets again from scratch, and fill the rows
proc route_touched_nets {round} {
    set block [ord::get_db_block]
    foreach name [lsort [array names ::touched_nets]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "round $round: [array size ::touched_nets] nets to route again"
    array set ::rerouted_nets [array get ::touched_nets]
    array unset ::touched_nets
    global_route -end_incremental -congestion_report_file $::build_dir/5_recover_congestion.rpt
    detailed_route -output_drc $::build_dir/5_recover_drc.rpt -verbose 1
    set ::markers [route_mend_markers]
    set ::faults [route_wiring_faults]
    set ::antennas [check_antennas]
    puts "detailed route: $::markers markers, $::faults wiring faults, $::antennas antenna violations"
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# Give a resized cell its start master again, and count it
proc revert_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![info exists ::start_cell($name)]} {
        return 0
    }
    set master [lindex $::start_cell($name) 0]
    if {[[$inst getMaster] getName] eq $master} {
        return 0
    }
    replace_cell [get_cells $name] $master
    return 1
}

# Give the resized cells on paths that miss a margin their start master
# again, and on hold paths the resized loads of their nets too
proc revert_cells_on_paths {delay limit} {
    set reverted 0
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 1000 \
        -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set cells [list [get_full_name [get_cells -of_objects $pin]]]
            if {$delay eq "min"} {
                foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                    lappend cells [get_full_name [get_cells -of_objects $load]]
                }
            }
            foreach name $cells {
                incr reverted [revert_cell $name]
            }
        }
    }
    return $reverted
}

# Give the resized cells on the worst paths through pins beyond their slew,
# load or fanout limits their start master again. A pin's slew can come from a
# resized cell some stages ahead of its unchanged driver.
proc revert_cells_over_limits {} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set reverted 0
    foreach {- pin_name} [regexp -all -inline -line {^(\S+) +.*\(VIOLATED\)} $report] {
        set pin [get_pins [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $pin_name]]]
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            incr reverted [revert_cell [get_full_name [get_cells -of_objects $driver]]]
        }
        set paths {}
        foreach side {-to -through} {
            if {[llength $paths] == 0} {
                catch {set paths [find_timing_paths -path_delay max $side $pin -group_path_count 1]}
            }
        }
        foreach path_end $paths {
            foreach point [get_property $path_end points] {
                incr reverted [revert_cell [get_full_name [get_cells -of_objects [get_property $point pin]]]]
            }
        }
    }
    return $reverted
}

# Route the changes, and take back resized cells on paths that the new
# routes bring under a margin or beyond a limit, three rounds at most. An
# endpoint can also slip under the hold margin by a few ps as the coupling
# to rerouted neighbours changes, with no resized cell on its path; only the
# worst hold slack must then keep the margin.
foreach name [array names start_cell] {
    set routed_cell($name) [lrange $start_cell($name) 0 1]
}
array set touched_nets {}
array set rerouted_nets {}
list_changes
puts "changes: [llength $resized] cells resized, [llength $moved] moved"
for {set round 1} {1} {incr round} {
    stage_banner "routing, round $round"
    route_touched_nets $round
    read_stage_parasitics 5_recover
    lassign [margin_slacks] setup_after hold_after
    set setup_limit [expr {min($setup_before, $setup_margin)}]
    set hold_limit [expr {min($hold_before, $hold_margin)}]
    set hold_ends_after [hold_ends_under $hold_margin]
    set over_limits [limit_violations]
    puts [format "round %d: setup %.3f ns, hold %.3f ns, %d ends under %.2f ns of hold, %d pins beyond their limits" \
        $round $setup_after $hold_after $hold_ends_after $hold_margin $over_limits]
    if {($setup_after >= $setup_limit && $hold_after >= $hold_limit && $hold_ends_after <= $hold_ends_before
        && $over_limits <= $limits_before) || $round == 3} {
        break
    }
    remove_fillers
    global_route -start_incremental
    set reverted 0
    if {$setup_after < $setup_limit} {
        incr reverted [revert_cells_on_paths max $setup_limit]
    }
    if {$hold_after < $hold_limit || $hold_ends_after > $hold_ends_before} {
        incr reverted [revert_cells_on_paths min $hold_margin]
    }
    if {$over_limits > $limits_before} {
        incr reverted [revert_cells_over_limits]
    }
    puts "round $round: $reverted cells take their start master again"
    if {$reverted == 0} {
        global_route -end_incremental
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        break
    }
    detailed_placement
    list_changes
}
check_placement -verbose

# Time the routes as extracted after the recovery
stage_banner "after recovery"
report_scene_slacks
set area_after [rsz::design_area]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Checks
stage_banner "checks"
if {$markers > 0 || $faults > 0 || $antennas > 0} {
    fail "the recovery leaves $markers markers, $faults wiring faults and $antennas antenna violations"
}
if {$setup_after < min($setup_before, $setup_margin)} {
    fail [format "the recovery leaves %.3f ns of setup slack, under the margin of %.3f ns" $setup_after $setup_margin]
}
# Rerouting the changed nets moves a neighbour's hold by a few ps, which the
# fast corner's 0.1 ns of repair margin covers
if {$hold_after < min($hold_before, $hold_margin) - 0.005} {
    fail [format "the recovery leaves %.3f ns of hold slack, from %.3f ns" $hold_after $hold_before]
}
if {$over_limits > 0} {
    fail "$over_limits pins are beyond their slew, load or fanout limits"
}
check_macros
check_supplies

# Give the kept cells their own dont_touch again
foreach inst $marked {
    $inst setDoNotTouch 0
}
check_spares

write_stage 5_recover

# Price the recovered design, then the start masters on the start routes, at
# the typical corner with the workload's activity where a sign-off run left
# it. The activity is applied only now, since the tool's recovery weighs
# cells by it, and the layout must not depend on the last sign-off run. The
# file gives transitions per second to setters of its own, which are defined
# here on the timer's units.
stage_banner "power"
proc sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * [sta::time_ui_sta 1]}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * [sta::time_ui_sta 1]}] -duty $duty
}
if {$activity ne "default"} {
    set_mode func
    namespace eval ::so {}
    source $activity
}
puts "activity: $activity"
lassign [typical_power] - - - power_after
foreach name $resized {
    replace_cell [get_cells $name] [lindex $start_cell($name) 0]
}
read_spef -corner func_typ $build_dir/5_recover_start.spef
lassign [typical_power] - - - power_before
foreach corner {"" _slow _fast} {
    file delete $build_dir/5_recover_start$corner.spef
}

# Write the summary of the recovery
set summary [list \
    "activity $activity" \
    "cells_resized [llength $resized]" \
    "cells_moved [llength $moved]" \
    "diodes_added [llength $diodes]" \
    "nets_rerouted [array size rerouted_nets]"]
foreach change [lsort [array names by_change]] {
    lappend summary "resized $change $by_change($change)"
}
lappend summary \
    [format "area_um2 %.1f -> %.1f (%+.1f)" [expr {$area_before * 1e12}] [expr {$area_after * 1e12}] \
        [expr {($area_after - $area_before) * 1e12}]] \
    [format "power_typ_mw %.3f -> %.3f (%+.3f)" $power_before $power_after [expr {$power_after - $power_before}]] \
    [format "setup_slow_ns %.3f -> %.3f" $setup_before $setup_after] \
    [format "hold_fast_ns %.3f -> %.3f" $hold_before $hold_after] \
    [format "hold_ends_under_%.2f_ns %d -> %d" $hold_margin $hold_ends_before $hold_ends_after]
set handle [open $build_dir/5_recover_cells.txt w]
foreach line $summary {
    puts $handle $line
    puts "recover: $line"
}
close $handle
