# Metal-only ECO: netlist edits on spare cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
source $flow_dir/$level/setup.tcl
source $flow_dir/lib/eco_spares.tcl
set start_dir $::env(START)
set change $::env(CHANGE)
set map_title $::env(MAP_TITLE)
file mkdir $build_dir

# Read the routed start with both modes at the slow and fast corners
stage_banner "read $start_dir/6_final.odb"
foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
}
read_db $start_dir/6_final.odb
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
        read_spef -corner ${mode}_$corner $start_dir/5_recover_$corner.spef
    }
}
set_scene func_slow
set block [ord::get_db_block]
check_spares

# Time the start
stage_banner "timing of the start"
source $flow_dir/lib/eco_timing.tcl
lassign [report_scene_slacks] start_setup start_hold

# The nets of every setup path at func_slow within 0.4 ns of the start's
# worst: the new wires keep their distance from these, since the global
# routes foretell no coupling onto them
set_scene func_slow
set protect_limit [expr {$start_setup + 0.4}]
set protected {}
set protect_paths 0
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $protect_limit] {
    incr protect_paths
    foreach point [get_property $path points] {
        set net [get_net -of_objects [get_property $point pin]]
        if {$net ne ""} {
            lappend protected [[sta::sta_to_db_net $net] getName]
        }
    }
}
set protected [lsort -unique $protected]
set handle [open $build_dir/eco_protected.txt w]
puts $handle "# Nets of the [format %d $protect_paths] setup paths at func_slow with slack below [format %.3f $protect_limit] ns in the start"
foreach name $protected {
    puts $handle $name
}
close $handle
puts [format "protected nets: %d on %d paths with setup slack below %.3f ns at func_slow" \
    [llength $protected] $protect_paths $protect_limit]

# Worst setup slack at func_slow through the nets that the change taps, on
# placement estimates of every net
proc report_tapped {title} {
    estimate_parasitics -placement
    set scene [get_name [sta::cmd_scene]]
    set_scene func_slow
    set slack [eco_worst_through $::eco_tapped]
    puts [format "tapped paths %-16s worst setup slack %7.3f ns at func_slow on placement estimates" $title $slack]
    report_checks -through [get_nets $::eco_tapped] -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
    set_scene $scene
    return $slack
}

# Make the change on spares alone
stage_banner "edits"
eco_record_cells
eco_record_clocks
eco_write_cells $build_dir/eco_cells.txt
eco_write_clocks $build_dir/eco_clocks.txt
source $change
eco_audit_cells
eco_audit_clocks
eco_write_map $build_dir/spare_map.txt $map_title
if {[llength [info args check_spares]] > 0} {
    check_spares $build_dir/spare_map.txt
}

# Time the edits before routing on placement estimates of every net, and the
# tapped paths as the start's extraction gave them plus what the taps add
stage_banner "timing before routing"
set tapped_after [report_tapped "with the taps"]
puts [format "tapped paths: %.3f ns extracted at the start, %+.3f ns from the taps, %.3f ns expected" \
    $eco_tapped_start [expr {$tapped_after - $eco_tapped_before}] \
    [expr {$eco_tapped_start + $tapped_after - $eco_tapped_before}]]
if {$eco_tapped_start + $tapped_after - $eco_tapped_before < 0} {
    fail "the taps leave the tapped paths short of setup"
}
lassign [report_scene_slacks] setup hold
foreach flop [lsort [array names eco_used]] {
    if {[string match *flop* $flop]} {
        lassign $eco_links($flop) previous next
        foreach scene {func_fast shift_fast} {
            set_scene $scene
            set slack [get_property [get_pins $flop/D] slack_min]
            set link_in [get_property [get_pins $flop/SCD] slack_min]
            set link_out [get_property [get_pins $next/SCD] slack_min]
            puts [format "hold %-16s %-10s D %7.3f scan in %7.3f scan out %7.3f" $flop $scene $slack $link_in $link_out]
            foreach value [list $slack $link_in $link_out] {
                if {[string is double -strict $value] && $value < 0} {
                    fail [format "%s misses hold by %.3f ns in %s before routing" $flop $value $scene]
                }
            }
        }
    }
}
set_scene func_slow

# Table of every new and touched net before routing: fanout, driver and
# the half perimeter of its pins
eco_net_table $build_dir/eco_nets.txt
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 4 -digits 3
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 4 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$hold < 0} {
    fail [format "the edits leave %.3f ns of hold slack before routing" $hold]
}
# Placement estimates read worse than the start's extraction on many old
# paths, so the setup bar before routing is held on the new nets' paths alone
set new_setup [eco_worst_through [lsort -unique $eco_new_nets]]
puts [format "new nets: worst setup slack %.3f ns at func_slow on placement estimates" $new_setup]
if {$new_setup < 0} {
    fail [format "the edits leave %.3f ns of setup slack on the new nets before routing" $new_setup]
}
set over_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
if {$over_limits > 0} {
    fail "the edits leave $over_limits pins beyond their slew, load or fanout limits"
}

# Write the edited netlist with the start's wires, and the wiring plan
write_def $build_dir/eco_edited.def
eco_write_attributes $build_dir/eco_attributes.txt
eco_write_plan $build_dir/eco_plan.txt
puts "wrote $build_dir/eco_edited.def"
