# Paths through the header bits that release 3.3 taps

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
source $flow_dir/lib/eco_spares.tcl
set stage $::env(STAGE)
set spef_stage $::env(SPEF_STAGE)

# Read the routed top with its extraction at the slow and fast corners
foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
}
read_db $build_dir/$stage.odb
apply_kit_setup
set ::clock_tree_built 1
read_constraints $func_sdc
foreach corner {slow fast} {
    define_scene func_$corner -liberty [lmap file $lib_files($corner) {file rootname [file tail $file]}]
    set spef $build_dir/${spef_stage}_$corner.spef
    if {![file exists $spef]} {
        fail "extraction $spef is missing"
    }
    read_spef -corner func_$corner $spef
}

# Every net of the header bits 172 to 160: each register's net and the nets
# behind buffers on it
set nets {}
for {set bit 160} {$bit <= 172} {incr bit} {
    lappend nets {*}[eco_copies [list [eco_net_of [format {u_ingress.pin_data\[%d\]$_DFF_P_} $bit] Q]]]
}
puts "tapped paths: [llength $nets] nets of the header bits, clk at $::env(CLK_PERIOD) ns"

# Report the worst setup path at the slow corner and hold path at the fast one
set_scene func_slow
set setup [eco_worst_through $nets]
report_checks -through [get_nets $nets] -path_delay max -group_path_count 1 -digits 3
set_scene func_fast
set hold 1e9
foreach path [find_timing_paths -through [get_nets $nets] -path_delay min -group_path_count 1] {
    set hold [expr {min($hold, [get_property $path slack])}]
}
report_checks -through [get_nets $nets] -path_delay min -group_path_count 1 -digits 3
puts [format "TAPPED PATHS: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner, clk at %s ns" \
    $setup $hold $::env(CLK_PERIOD)]
if {$setup < 0 || $hold < 0} {
    fail "a path through the header bits misses its timing"
}
