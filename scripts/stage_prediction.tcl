# Worst slack on global routes against sign-off

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set report $::env(REPORT)
set shift_sdc $root_dir/constraints/$design.shift.sdc

# Allow 150 ps between the foretold and the signed-off worst setup slack
set tolerance 0.15

# Read the worst setup slack of the sign-off run
stage_banner "slack of $stage on global routes against $report"
if {![file exists $report]} {
    fail "no sign-off report at $report"
}
set handle [open $report]
set text [read $handle]
close $handle
if {![regexp {"setup_slack_ns":\s*(-?[0-9.eE+-]+)} $text -> signed_off]} {
    fail "the sign-off report has no setup_slack_ns"
}

# Compare only at the clk period that the constraints are read at
if {![regexp {"period_clk_ns":\s*([0-9.eE+-]+)} $text -> report_period]} {
    fail "the sign-off report has no period_clk_ns"
}
if {abs($report_period - $::env(CLK_PERIOD)) > 0.0005} {
    fail "the sign-off report is at $report_period ns, the constraints at $::env(CLK_PERIOD) ns"
}

# Read the final netlist with both modes at the slow and fast corners
foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
}
read_db $build_dir/$stage.odb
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

# Estimate from fresh global routes, as the routing stage does
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# A database read back from a DEF keeps no routing grid, and the global
# router then leaves its routed nets alone: take their wires off and route again
if {[catch {estimate_parasitics -global_routing}]} {
    puts "global routes missing: the signal wires are taken off and routed again"
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route
    estimate_parasitics -global_routing
}
set foretold 1e9
foreach scene [get_scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    puts [format "global routes %-10s worst setup slack %.3f ns" [get_name $scene] $slack]
    set foretold [expr {min($foretold, $slack)}]
}

# Compare with sign-off
set difference [expr {$foretold - $signed_off}]
puts [format "worst setup slack on global routes %.3f ns, at sign-off %.3f ns, difference %+.3f ns" \
    $foretold $signed_off $difference]
stage_banner "result"
if {abs($difference) > $tolerance} {
    puts [format "MISS: the foretold slack is %.0f ps off sign-off's, over %.0f ps" \
        [expr {1000 * abs($difference)}] [expr {1000 * $tolerance}]]
    puts "stage_prediction: 1 miss"
    exit 1
}
puts [format "stage_prediction: within %.0f ps of sign-off" [expr {1000 * abs($difference)}]]
