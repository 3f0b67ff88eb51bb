# Metal-only ECO: netlist edits on spare cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
source $flow_dir/$level/setup.tcl
source $flow_dir/lib/eco_spares.tcl
set start_dir $::env(START)
set change $::env(CHANGE)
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
        read_spef -corner ${mode}_$corner $start_dir/5_eco_$corner.spef
    }
}
set_scene func_slow
set block [ord::get_db_block]
check_spares

# Time the start
stage_banner "timing of the start"
source $flow_dir/lib/eco_timing.tcl
lassign [report_scene_slacks] start_setup start_hold

# Make the change on spares alone
stage_banner "edits"
eco_record_cells
eco_write_cells $build_dir/eco_cells.txt
source $change
eco_audit_cells
eco_write_map $build_dir/spare_map.txt "Spare map of the clip flags, release 2.1"
if {[llength [info args check_spares]] > 0} {
    check_spares $build_dir/spare_map.txt
}

# Time hold before routing, with the new nets unwired
# The start's extraction stands for every old net; the new ones have no
# parasitics yet, which makes their data early and their hold pessimistic.
stage_banner "timing before routing"
lassign [report_scene_slacks] setup hold
foreach flop [lsort [array names eco_used]] {
    if {[string match *flop* $flop]} {
        foreach scene {func_fast shift_fast} {
            set_scene $scene
            set slack [get_property [get_pins $flop/D] slack_min]
            set chain_slack [get_property [get_pins $flop/SCD] slack_min]
            puts [format "hold %-18s %-10s D %7.3f SCD %7.3f" $flop $scene $slack $chain_slack]
        }
    }
}
set_scene func_slow
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 4 -digits 3
report_check_types -max_fanout -violators
if {$hold < 0} {
    fail [format "the edits leave %.3f ns of hold slack before routing" $hold]
}
if {[sta::max_fanout_violation_count] > 0} {
    fail "the edits leave [sta::max_fanout_violation_count] pins over the fanout limit"
}

# Write the edited netlist with the start's wires, and the wiring plan
write_def $build_dir/eco_edited.def
eco_write_attributes $build_dir/eco_attributes.txt
eco_write_plan $build_dir/eco_plan.txt
puts "wrote $build_dir/eco_edited.def"
