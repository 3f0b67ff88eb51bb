# ECO edits and placement

# Start empty lists of new cells and touched nets
set new_cells {}
set new_flops {}
array set touched_nets {}
array set anchors {}

# Look up instances, pins and nets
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

# Return the driver of a pin's net, which must be of the given master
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

# Strip the hierarchy and the register suffix from a flop's name
proc flop_stem {name} {
    regsub {^.*\.} [regsub {\$.*$} $name ""] "" stem
    return $stem
}

# Find or create a net. A name that starts with eco_ gets _net added, because
# a gate list names a new cell's output after the cell and Verilog keeps one
# name space for both.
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

# Move a pin onto a net, and mark both nets touched
proc connect_pin {iterm net_name} {
    set net [get_or_make_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set ::touched_nets([$old getName]) 1
        $iterm disconnect
    }
    $iterm connect $net
}

proc move_pin {inst_name pin net_name} {
    connect_pin [find_iterm $inst_name $pin] $net_name
}

# Create a cell and connect its pins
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

# Add a scan flop with reset
proc add_flop {name data output} {
    add_cell $name sg13g2_sdfrbpq_1 [list D $data Q $output]
    lappend ::new_flops $name
}

# Put a new gate in front of an input pin. In the connections, OLD stands for
# the pin's net and OUT for the new net between gate and pin. A gate in front
# of a macro's pin is placed at the pin, so that the old driver keeps the long
# wire.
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

# Stitch new scan flops into the chain in front of a flop
proc stitch_before {inst_name flops} {
    set chain_in [net_of $inst_name SCD]
    foreach flop $flops {
        move_pin $flop SCD $chain_in
        set chain_in [net_of $flop Q]
    }
    move_pin $inst_name SCD $chain_in
}

# Sum the placed pins of a net, leaving out the skipped cells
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

# Place each new cell at the center of the placed pins on its nets. The gates
# at macro pins go first, then the cell with most placed neighbours, one at a
# time, so that later cells see the earlier ones.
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

# List the nets on a pin of the matching flops whose driver's name matches
proc tree_nets {pin flop_pattern driver_pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $flop_pattern [$inst getName]]} {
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

# Move a flop onto the driver of its clock leaf, to keep the leaf's wire short
proc move_to_driver {flop net_name} {
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            [find_inst $flop] setLocation {*}[[$iterm getInst] getLocation]
        }
    }
}
