# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source $flow_dir/$level/setup.tcl
set shift_sdc $root_dir/constraints/$design.shift.sdc

# Stop on a net of a port's buffer tree that drives more pins than the limit
proc check_fanout_tree {port limit} {
    set nets [buffered_nets [[[ord::get_db_block] findBTerm $port] getNet]]
    set worst 0
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > $limit} {
            puts "net [$net getName] of the $port tree drives $loads pins"
        }
        set worst [expr {max($worst, $loads)}]
    }
    puts "$port: [llength $nets] nets in its tree, largest fanout $worst"
    if {$worst > $limit} {
        fail "the $port tree has nets over the fanout limit of $limit"
    }
}

# Read the placement with both modes at the slow and fast corners
stage_banner "read 2_place"
foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
}
read_db $build_dir/2_place.odb
apply_kit_setup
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

# Estimate wires with the kit's per-layer values
estimate_parasitics -placement

# Build the level's trees
stage_banner "clock tree"
source $flow_dir/$level/clock.tcl

# Bring each spare cluster's leaf within reach where the tree left it out
if {[pull_spare_leaves $::spare_clock_port 8 100.0] > 0} {
    estimate_parasitics -placement
}

# Time the built trees, with port delays from their mean arrival
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
set_mode shift
read_constraints $shift_sdc
set_scene func_slow
estimate_parasitics -placement

# Repair limits, ports under case analysis too, so that scan_en keeps its buffer tree
stage_banner "repair"
repair_design_with_case_ports

# Repair setup, then hold, in both modes at both corners. Hold keeps 0.1 ns in
# hand, which the bank inputs needed once routed and extracted.
repair_timing -setup -setup_margin $::kit_setup_margin(clock)
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# Report the trees and timing
stage_banner "timing"
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 3
}
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

# Checks
stage_banner "checks"
check_fanout_tree $scan_enable 8
report_check_types -max_slew -max_capacitance -max_fanout -violators
set over_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
if {$over_limits > 0} {
    fail "$over_limits pins are beyond their slew, load or fanout limits"
}
check_constrained
check_macros
global_connect
check_supplies
check_spares
check_spare_leaf_room

write_stage 3_cts
