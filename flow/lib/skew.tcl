# Clock skew balancing on a routed level, by resizing tree cells
#
# The tree builder balances its tree on Steiner estimates, and routing then
# adds skew of its own: the top's tree of release 3.1 was built to 0.101 ns
# and came to 0.204 ns once routed. This step reads the register arrivals on
# the extracted routes at the slow corner and, while the spread is over its
# target, resizes the one buffer or inverter of the tree that narrows it most.
# Only cells above the earliest or the latest registers, and not above both,
# are tried; cells under dont_touch (trunks, bank, table and tap buffers) and
# the clock gates keep their size. A size that would push a register's clock
# slew past its limit or raise the count of slew, load or fanout violations is
# refused. Each resized cell keeps its place until the caller legalizes; the
# caller routes its nets again.

# Return the register clock pins of a clock: flip-flops only, the unused
# spare flops left out, as the clock tree measurements take them
proc skew_sinks {clock} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^sg13g2_s?df} [$master getName]]} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Return the late arrival at each pin in the current scene
proc skew_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1000} {
            fail "no clock arrives at [get_full_name $pin]"
        }
        lappend arrivals $arrival
    }
    return $arrivals
}

# Return the spread of arrivals and the worst clock slew at the pins
proc skew_measure {pins} {
    set arrivals [skew_arrivals $pins]
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $slew]
}

# Return the tree cells that drive a register clock pin, nearest first: the
# buffers and inverters on the way back to the port, through clock gates
proc skew_ancestors {pin_name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            lappend cells [$inst getName]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_\d+$} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $cells
}

proc skew_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
}

# Resize tree cells of a clock until its register arrivals in the current
# scene spread over no more than target ns, or no size narrows them by
# 0.5 ps. Return the cells resized, each with its old and new master.
proc balance_clock_skew {clock target slew_limit {max_rounds 40}} {
    set block [ord::get_db_block]
    set pins [skew_sinks $clock]
    if {[llength $pins] == 0} {
        fail "no register on $clock to balance"
    }
    set names [lmap pin $pins {get_full_name $pin}]
    set ancestors [dict create]
    foreach name $names {
        dict set ancestors $name [skew_ancestors $name]
    }
    set dont_use [lmap cell [get_lib_cells $::kit_dont_use] {get_name $cell}]
    set violations [skew_violations]
    lassign [skew_measure $pins] skew slew
    puts [format "skew of %s: %.3f ns over %d registers, worst clock slew %.3f ns, target %.3f ns" \
        $clock $skew [llength $pins] $slew $target]
    set start_master [dict create]
    for {set round 1} {$round <= $max_rounds && $skew > $target} {incr round} {
        set arrivals [skew_arrivals $pins]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set late {}
        set early {}
        foreach name $names arrival $arrivals {
            if {$arrival > $latest - 0.003} {
                foreach cell [dict get $ancestors $name] { dict set late $cell 1 }
            }
            if {$arrival < $earliest + 0.003} {
                foreach cell [dict get $ancestors $name] { dict set early $cell 1 }
            }
        }
        set candidates {}
        foreach cell [lsort -unique [concat [dict keys $late] [dict keys $early]]] {
            if {[dict exists $late $cell] && [dict exists $early $cell]} {
                continue
            }
            set inst [$block findInst $cell]
            if {[$inst isDoNotTouch]} {
                continue
            }
            lappend candidates $cell
        }
        set best {}
        foreach cell $candidates {
            set master [[[$block findInst $cell] getMaster] getName]
            regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family drive
            foreach size {1 2 4 8 16} {
                set trial ${family}_$size
                if {$size == $drive || $trial in $dont_use || [[ord::get_db] findMaster $trial] eq "NULL"} {
                    continue
                }
                replace_cell [get_cells $cell] $trial
                lassign [skew_measure $pins] trial_skew trial_slew
                set trial_violations [skew_violations]
                replace_cell [get_cells $cell] $master
                if {$trial_slew > max($slew_limit, $slew) || $trial_violations > $violations} {
                    continue
                }
                if {$best eq "" || $trial_skew < [lindex $best 0]} {
                    set best [list $trial_skew $cell $master $trial]
                }
            }
        }
        if {$best eq "" || [lindex $best 0] > $skew - 0.0005} {
            puts [format "round %d: no size narrows the spread of %.3f ns" $round $skew]
            break
        }
        lassign $best skew cell master trial
        replace_cell [get_cells $cell] $trial
        if {![dict exists $start_master $cell]} {
            dict set start_master $cell $master
        }
        lassign [skew_measure $pins] skew slew
        puts [format "round %d: %s %s -> %s, spread %.3f ns, worst clock slew %.3f ns" \
            $round $cell $master $trial $skew $slew]
    }
    set changes {}
    dict for {cell master} $start_master {
        set now [[[$block findInst $cell] getMaster] getName]
        if {$now ne $master} {
            lappend changes [list $cell $master $now]
        }
    }
    puts [format "skew of %s: %.3f ns after %d cells resized" $clock $skew [llength $changes]]
    return $changes
}

# Take the wires off every net of the cells given and of the cells whose
# place has changed since positions were recorded, so that they are routed
# again. Return the number of nets.
proc skew_unroute {cells places} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name in $cells || ([dict exists $places $name] && [dict get $places $name] ne [$inst getLocation])} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $nets]
}
