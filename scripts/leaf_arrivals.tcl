# Clock arrivals on touched clock nets

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set stage $::env(STAGE)
set map_file $::env(SPARE_MAP)

# Read the stage with each corner's extraction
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
    define_scene $corner -liberty [lmap file $lib_files($corner) {file rootname [file tail $file]}]
    read_spef -corner $corner $build_dir/5_eco_$corner.spef
}
set block [ord::get_db_block]

# Find the clock nets that the map's registers hang on
set touched {}
set handle [open $map_file]
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set pins [lrange $line 3 end]
    foreach pin $pins {
        lassign [split $pin =] name net
        if {$name eq "CLK" && ![string match eco_* $net]} {
            lappend touched $net
        }
    }
}
close $handle
set touched [lsort -unique $touched]
puts "leaf arrivals: [llength $touched] touched clock nets"
if {[llength $touched] == 0} {
    fail "the map names no clock net"
}

# Report each old register's clock arrival under those nets
set count 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no clock net $name"
    }
    set sinks {}
    set waiting [list $net]
    while {[llength $waiting] > 0} {
        set current [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [string match spare_* [$inst getName]]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master]} {
                lappend sinks [$inst getName]
            } elseif {[string match clkbuf_* [$inst getName]]} {
                lappend waiting [[$inst getFirstOutput] getNet]
            }
        }
    }
    foreach sink [lsort $sinks] {
        set pin [get_pins $sink/CLK]
        set_scene slow
        set slow [get_property $pin arrival_max_rise]
        set_scene fast
        set fast [get_property $pin arrival_min_rise]
        puts [format "arrival %-22s %-48s slow %7.3f fast %7.3f" $name $sink $slow $fast]
        incr count
    }
}
puts "leaf arrivals: $count registers"
