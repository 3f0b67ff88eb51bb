# Scan chain stitching by location

# Return the scan flops of one clock as database instances
proc scan_flops_of_clock {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_center {inst} {
    lassign [inst_box $inst] x0 y0 x1 y1
    return [list [expr {0.5 * ($x0 + $x1)}] [expr {0.5 * ($y0 + $y1)}]]
}

# Order flops along a snake through 10 um bands, upwards or downwards
proc snake_order {flops direction} {
    set keyed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set band [expr {int($y / 10.0)}]
        if {$direction eq "down"} {
            set band [expr {-$band}]
        }
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $along $inst]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# Split flops into strips of equal count from west to east, and run each
# chain up the west half of its strip and back down the east half, so that
# both of its ends lie at the south edge.
proc order_chains {flops count} {
    set keyed [lsort -real -index 0 [lmap inst $flops {list [lindex [inst_center $inst] 0] $inst}]]
    set total [llength $keyed]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {($k * $total) / $count}]
        set last [expr {(($k + 1) * $total) / $count - 1}]
        set strip [lmap item [lrange $keyed $first $last] {lindex $item 1}]
        set half [expr {[llength $strip] / 2}]
        set west [snake_order [lrange $strip 0 [expr {$half - 1}]] up]
        set east [snake_order [lrange $strip $half end] down]
        lappend chains [concat $west $east]
    }
    return $chains
}

# List a net and the nets that buffers and inverters drive from it
proc buffered_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL" && $out ni $nets} {
                    lappend nets $out
                }
            }
        }
    }
    return $nets
}

# Map each register's name to its clock
proc register_clocks {} {
    set map [dict create]
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock [get_name $clock] -cells] {
            dict set map [get_full_name $cell] [get_name $clock]
        }
    }
    return $map
}

# Tell whether a flop is a synchronizer's first stage: its output goes
# straight into another register, and its input comes from a register of
# another clock or, in a reset synchronizer, from a tie cell
proc synchronizer_first_stage {inst clocks} {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        return 0
    }
    set feeds 0
    foreach net [buffered_nets $q_net] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
                set feeds 1
            }
        }
    }
    if {!$feeds} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$source getFirstInput] getNet]
            continue
        }
        if {[regexp {^sg13g2_tie} $master]} {
            return 1
        }
        if {[[$source getMaster] isSequential] && ![[$source getMaster] isBlock]} {
            set own [expr {[dict exists $clocks [$inst getName]] ? [dict get $clocks [$inst getName]] : ""}]
            set other [expr {[dict exists $clocks [$source getName]] ? [dict get $clocks [$source getName]] : ""}]
            return [expr {$own ne $other}]
        }
        return 0
    }
    return 0
}

# Find the net on a pin, as "port" or "instance/pin"
proc chain_end_term {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        return $bterm
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        fail "no port or pin named $name"
    }
    return $iterm
}

# Remove the buffers that fed a scan output straight from its input
proc remove_feedthrough {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver $iterm
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return
        }
        set net [[$inst getFirstInput] getNet]
        odb::dbInst_destroy $inst
    }
}

# Stitch each chain's flops from its scan input to its scan output
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set clock_map [register_clocks]
    set clocks [lsort -unique [lmap chain $chains {lindex $chain 0}]]
    set stitched 0
    foreach clock $clocks {
        set members [lsearch -all -inline -index 0 $chains $clock]
        set flops [scan_flops_of_clock $clock]
        set orders [order_chains $flops [llength $members]]
        foreach chain $members order $orders {
            lassign $chain clock head_name tail_name

            # Keep a synchronizer's first stage off the end of the chain
            for {set i [expr {[llength $order] - 1}]} {$i >= 0 && [synchronizer_first_stage [lindex $order $i] $clock_map]} {incr i -1} {}
            if {$i < 0} {
                fail "chain $head_name holds only synchronizer stages"
            }
            set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]

            # Connect the scan input to the first flop
            set head [chain_end_term $head_name]
            set net [$head getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_head_$stitched"]
                $head connect $net
            }
            foreach inst $order {
                [$inst findITerm SCD] connect $net
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                    [$inst findITerm Q] connect $net
                }
            }

            # Connect the last flop to the scan output, in place of the feedthrough
            set tail [chain_end_term $tail_name]
            set old_net [$tail getNet]
            if {$old_net ne "NULL"} {
                $tail disconnect
                remove_feedthrough $old_net
            }
            $tail connect $net
            puts [format "scan chain %-14s -> %-20s %5d flops (%s)" $head_name $tail_name [llength $order] $clock]
            incr stitched [llength $order]
        }
    }

    # Stop on scan flops that no chain took
    set total 0
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
            incr total
        }
    }
    if {$stitched != $total} {
        fail "[expr {$total - $stitched}] scan flops are on no chain"
    }
    puts "scan: $stitched flops on [llength $chains] chains"
}
