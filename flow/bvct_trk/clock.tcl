# Tracker partition clock tree

set block [ord::get_db_block]
set clock_port clk

# Take the bank clock pins off the clock, so that the tree leaves them out
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
        lappend bank_pins [$inst getName]/A_CLK
    }
}
set bank_pins [lsort $bank_pins]

# Build the tree. The Liberty fanout limit of 8 binds clock nets too, and a
# leaf takes 6 sinks at most, so that the leaf beside each spare cluster keeps
# two places for registers that a change makes from spares. Without a skew
# limit the builder spends skew on timing, which the partition's port budgets
# cannot follow.
# A leaf spans 80 um at most, so that the leaf of each cluster's clocked spare
# flop stands within 100 um of the cluster, 150 um from the next one.
# Name the tree cells, inverters and buffers alike. When the tree builder
# finds no skewed tree within the bound, it builds a balanced tree of buffers
# alone unless the cells are named, and on this partition that cost 0.35 ns of
# insertion delay and 1.3 mW of clock power at 120 MHz. Leave out the cells of
# drive 1: a gated branch behind an sg13g2_buf_1 came 0.07 ns later once routed
# than the tree builder had it, and took the routed skew to 0.165 ns.
set tree_cells {
    sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
    sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
}
clock_tree_synthesis_bounded 0.15 -sink_clustering_size 6 -sink_clustering_max_diameter 80 \
    -buf_list $tree_cells
estimate_parasitics -placement

# Return the mean late arrival at the register clock pins, banks left out
proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1000} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Return the pin that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Hang a bank clock pin on a tree net through a buffer beside the net's
# driver or beside the pin, and return its lead on the mean register, the
# slew at the pin and the buffer
proc hang_bank {pin_name net_name cell place} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set pin [$block findITerm $pin_name]
    $pin connect $net
    if {$place eq "driver"} {
        set location [inst_center [[net_driver $net] getInst]]
    } else {
        set box [$pin getBBox]
        set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin_name] -location $location \
        -buffer_name bank_clock -net_name bank_clock]
    estimate_parasitics -placement
    set pin [get_pins $pin_name]
    set lead [expr {[mean_register_arrival] - [get_property $pin arrival_max_rise]}]
    return [list $lead [get_property $pin slew_max_rise] $buffer]
}

# Clock each bank early. The bank inputs need up to 1.05 ns of hold at the
# slow corner, the hold uncertainty adds 0.05 ns, and the shortest path from
# a register brings 0.26 ns, so the bank clock leads the registers by 0.84 ns.
# The tree builder ignores clock latency on pins, so each bank gets its own
# buffer on a tree net, and the net, cell and place of the buffer that come
# nearest that lead are kept. A small buffer beside a distant driver reaches
# the lead with a slow edge, so the branch keeps to the 0.15 ns of slew that
# register clock pins are held to. Where even the root net's buffers lead by
# too much, a delay cell serves: with the wire values fitted on both levels the
# tree came out balanced, and bank 0 came to a lead of 0.954 ns with buffers alone.
set bank_lead 0.84
set bank_slew 0.15
set bank_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1}
set tree_nets [lmap net [lrange [buffered_nets [[$block findBTerm $clock_port] getNet]] 1 end] {$net getName}]
foreach pin_name $bank_pins {
    set target [expr {[mean_register_arrival] - $bank_lead}]
    set best {}
    foreach net_name $tree_nets {
        set driver [net_driver [$block findNet $net_name]]
        if {[get_property [get_pins [$driver getName]] arrival_max_rise] > $target} {
            continue
        }
        foreach cell $bank_cells {
            foreach place {driver pin} {
                trial_begin
                lassign [hang_bank $pin_name $net_name $cell $place] lead slew
                trial_undo
                if {$slew > $bank_slew} {
                    continue
                }
                if {$best eq "" || abs($lead - $bank_lead) < abs([lindex $best 0] - $bank_lead)} {
                    set best [list $lead $net_name $cell $place]
                }
            }
        }
    }
    if {$best eq ""} {
        fail "no tree net clocks $pin_name early enough with a sharp edge"
    }
    lassign $best lead net_name cell place
    lassign [hang_bank $pin_name $net_name $cell $place] lead slew buffer

    # Give the branch the plain rule of a leaf net. It takes over the tree
    # net's double spacing, which needs three of the five Metal2 tracks that
    # bank 0 leaves open beside its clock pin.
    set branch [get_nets -of_objects [get_pins $pin_name]]
    [$block findNet [get_full_name $branch]] setNonDefaultRule NULL
    set_dont_touch $buffer
    set_dont_touch $branch
    puts [format "bank clock %-22s on %-20s through %-13s beside the %-6s leads by %.3f ns, slew %.3f ns" \
        $pin_name $net_name $cell $place $lead $slew]
}

# Stop on a bank whose lead misses by over 0.1 ns
foreach pin_name $bank_pins {
    set lead [expr {[mean_register_arrival] - [get_property [get_pins $pin_name] arrival_max_rise]}]
    if {abs($lead - $bank_lead) > 0.1} {
        fail [format "%s leads by %.3f ns, not %.2f" $pin_name $lead $bank_lead]
    }
}
