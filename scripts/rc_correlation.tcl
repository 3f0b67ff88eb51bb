# Wire capacitance on global routes against extraction

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/$stage.rcx.spef"}]

# Compare nets with over 100 um of routed wire, and allow 5% on their total
set least_length 100.0
set tolerance 0.05

# Read the routed level and the OpenRCX extraction of its DEF
stage_banner "capacitance of $stage against $spef"
if {![file exists $spef]} {
    fail "no extraction at $spef"
}
read_views slow
read_db $build_dir/$stage.odb
apply_kit_setup
set scene [sta::cmd_scene]

# Find the long nets
set block [ord::get_db_block]
set long_nets {}
set total_length 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set length [ord::dbu_to_microns [[$net getWire] getLength]]
    if {$length > $least_length} {
        lappend long_nets [$net getName]
        set total_length [expr {$total_length + $length}]
    }
}
puts [format "nets over %.0f um: %d, %.0f um of wire" $least_length [llength $long_nets] $total_length]
if {[llength $long_nets] == 0} {
    fail "no routed net is over $least_length um"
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
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route
    estimate_parasitics -global_routing
}
set estimated 0.0
foreach name $long_nets {
    set estimated [expr {$estimated + [[get_nets $name] wire_capacitance $scene max]}]
}

# Read the extraction
read_spef $spef
set extracted 0.0
foreach name $long_nets {
    set extracted [expr {$extracted + [[get_nets $name] wire_capacitance $scene max]}]
}

# Compare the totals
set ratio [expr {$estimated / $extracted}]
puts [format "global route estimate %.2f pF, extraction %.2f pF, ratio %.3f" \
    [expr {$estimated * 1e12}] [expr {$extracted * 1e12}] $ratio]
stage_banner "result"
if {abs($ratio - 1.0) > $tolerance} {
    puts [format "MISS: the estimate is %+.1f%% off the extraction, over %.0f%%" \
        [expr {100 * ($ratio - 1.0)}] [expr {100 * $tolerance}]]
    puts "rc_correlation: 1 miss"
    exit 1
}
puts [format "rc_correlation: the estimate is within %.2f%% of the extraction" [expr {100 * abs($ratio - 1.0)}]]
