# Per-layer wire capacitance on global routes against extraction, one row a
# net over 100 um, for the kit's fit (scripts/fit_layers.py)

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/$stage.rcx.spef"}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "$build_dir/fit_layer_rc.csv"}]
set least_length 100.0

# Read the routed level and its extraction
stage_banner "per-layer capacitance of $stage against $spef"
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
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    if {[ord::dbu_to_microns [[$net getWire] getLength]] > $least_length} {
        lappend long_nets [$net getName]
    }
}
puts "nets over $least_length um: [llength $long_nets]"

# Route globally as the routing stage does
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# Price one layer at a time, the others at no capacitance, and take the
# kit's fit factor out so that the rules' own values are measured
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach layer $layers {
    apply_kit_setup
    set fit [dict get $::kit_fit_capacitance $layer]
    foreach other $layers {
        if {$other ne $layer} {
            set_layer_rc -layer $other -capacitance 0.0
        }
    }
    estimate_parasitics -global_routing
    foreach name $long_nets {
        dict set estimate $name $layer [expr {[[get_nets $name] wire_capacitance $scene max] / $fit}]
    }
    puts "priced $layer"
}

# Price the same nets as placement does, by their Steiner trees
apply_kit_setup
set signal_fit $::kit_fit_signal
estimate_parasitics -placement
foreach name $long_nets {
    dict set estimate $name placement [expr {[[get_nets $name] wire_capacitance $scene max] / $signal_fit}]
}

# Read the extraction and write one row a net
read_spef $spef
set totals [dict create]
set handle [open $table w]
puts $handle "net,[join $layers ,],placement,extracted"
foreach name $long_nets {
    set row [list $name]
    foreach column [concat $layers placement] {
        set value [dict get $estimate $name $column]
        dict set totals $column [expr {([dict exists $totals $column] ? [dict get $totals $column] : 0.0) + $value}]
        lappend row [format %.6e $value]
    }
    set extracted [[get_nets $name] wire_capacitance $scene max]
    dict set totals extracted [expr {([dict exists $totals extracted] ? [dict get $totals extracted] : 0.0) + $extracted}]
    lappend row [format %.6e $extracted]
    puts $handle [join $row ,]
}
close $handle
puts "wrote $table"

# Print the totals; scripts/fit_layers.py fits the kit on the tables of both levels
foreach column [concat $layers placement extracted] {
    puts [format "%-9s %8.3f pF" $column [expr {[dict get $totals $column] * 1e12}]]
}
