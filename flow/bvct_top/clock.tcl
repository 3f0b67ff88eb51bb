# Top level clock trees

set block [ord::get_db_block]
set clock_port clk

# Release the lanes under the partitions. The legalizer keeps every cell
# outside a lane out of it, and would push the leaf buffers of the lane
# registers and the repair buffers of their paths up to 120 um away. The
# registers stay where placement put them.
foreach region [$block getRegions] {
    puts "region [$region getName]: [llength [$region getRegionInsts]] cells released"
    odb::dbRegion_destroy $region
}

# Spread the cells by two sites on each side for the rest of the stage.
# Placement left clumps of up to 99% density among the sequencer and register
# file registers, where single gcells came a track short in global routing.
set_placement_padding -global -left 2 -right 2
detailed_placement

# Take the table clock pins off the clock, so that the tree leaves them out
set table_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $table_master} {
        [$inst findITerm A_CLK] disconnect
        lappend table_pins [$inst getName]/A_CLK
    }
}
set table_pins [lsort $table_pins]

# Insert one trunk buffer at x on the trunk's line, driving the pins given
proc trunk_buffer {loads x} {
    return [insert_buffer -buffer_cell $::trunk_cell -load_pins $loads -location [list $x $::trunk_y] \
        -buffer_name clock_trunk -net_name clock_trunk]
}

proc center_x {inst} {
    return [lindex [inst_center $inst] 0]
}

# Build the trunk. A tap stands south of each partition's clock pin, a branch
# point between each pair of taps and the middle point between the branch
# points, so that the four taps lie the same way down the trunk. From the
# middle point the trunk runs west to the port on the strip's north edge.
set trunk_cell sg13g2_buf_16
set trunk_step 460.0
set trunk_y [expr {[lindex [inst_box [find_block u_trk0]] 1] - $macro_halo - 6.0}]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions [list [$inst getName] [center_x $inst]]
    }
}
set taps {}
foreach partition [lsort -real -index 1 $partitions] {
    set pin [$block findITerm [lindex $partition 0]/$clock_port]
    lappend taps [trunk_buffer [list [lindex $partition 0]/$clock_port] \
        [ord::dbu_to_microns [[$pin getBBox] xCenter]]]
}
set branches {}
foreach {west east} $taps {
    lappend branches [trunk_buffer [list [$west getName]/A [$east getName]/A] \
        [expr {0.5 * ([center_x $west] + [center_x $east])}]]
}
lassign $branches west east
set head [trunk_buffer [list [$west getName]/A [$east getName]/A] \
    [expr {0.5 * ([center_x $west] + [center_x $east])}]]
for {set x [expr {[center_x $head] - $trunk_step}]} {$x > 0.5 * $trunk_step} {set x [expr {$x - $trunk_step}]} {
    set head [trunk_buffer [list [$head getName]/A] $x]
}
detailed_placement

# Keep the trunk on Metal4 and Metal5, whose wire values the clock estimate
# takes, so that the balance struck on the placement holds once routed
set trunk_cells {}
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk* [$inst getName]]} {
        lappend trunk_cells [$inst getName]
        lappend trunk_nets [[[$inst findITerm X] getNet] getName]
    }
}
route_nets_on_layers Metal4-Metal5 [get_nets $trunk_nets]
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
puts "trunk: [llength $trunk_cells] buffers of $trunk_cell, taps at [lmap tap $taps {format %.1f [center_x $tap]}]"

# Build the strip's trees and that of ring_clk. The tree builder counts the
# trunk and each partition's insertion delay from its timing view, and
# balances the strip's registers against them. The Liberty fanout limit of 8
# binds clock nets too, and a leaf takes 6 sinks at most, so that the leaf
# beside each spare cluster keeps two places for registers that a change makes
# from spares.
# A leaf spans 80 um at most, so that the leaf of each cluster's clocked spare
# flop stands within 100 um of the cluster, 150 um from the next one.
# Bound the skew to 0.10 ns. At 0.15 ns the tree took its whole bound among
# the ungated leaves, and the gated branches of the ring crossing and the
# lanes under u_trk0 and u_trk1 came out 0.28 ns apart once routed.
clock_tree_synthesis_bounded 0.10 -sink_clustering_size 6 -sink_clustering_max_diameter 80
estimate_parasitics -placement

# Return the mean late arrival at the registers of clk
proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $::clock_port -clock_pins] {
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

foreach partition [lsort -index 0 $partitions] {
    set pin [lindex $partition 0]/$clock_port
    puts [format "partition clock %-10s arrives at %.3f ns, registers at %.3f ns on average" \
        $pin [get_property [get_pins $pin] arrival_max_rise] [mean_register_arrival]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Hang a table clock pin on a tree net through a buffer at a share of the
# way from the net's driver to the pin, and return its lead on the mean
# register, the slew at the pin and the buffer
proc hang_table {pin_name net_name cell share} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set pin [$block findITerm $pin_name]
    $pin connect $net
    lassign [inst_center [[net_driver $net] getInst]] driver_x driver_y
    set box [$pin getBBox]
    set pin_x [ord::dbu_to_microns [$box xCenter]]
    set pin_y [ord::dbu_to_microns [$box yCenter]]
    set location [list [expr {$driver_x + $share * ($pin_x - $driver_x)}] [expr {$driver_y + $share * ($pin_y - $driver_y)}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin_name] -location $location \
        -buffer_name table_clock -net_name table_clock]
    estimate_parasitics -placement
    set pin [get_pins $pin_name]
    set lead [expr {[mean_register_arrival] - [get_property $pin arrival_max_rise]}]
    return [list $lead [get_property $pin slew_max_rise] $buffer]
}

# Clock each table early. Its data and mask inputs need up to 1.05 ns of hold
# at the slow corner, the hold uncertainty adds 0.05 ns, and the shortest
# path from a register brings 0.26 ns, so the table clock leads the registers
# by 0.84 ns. The tree builder ignores clock latency on pins, so each table
# gets its own buffer on a tree net within reach, and the net, cell and place
# of the buffer that come nearest that lead are kept. A small buffer at the
# driver's end of a long lead reaches it with a slow edge, so the branch keeps
# to the 0.15 ns of slew that register clock pins are held to. The tree's
# early nets can run over 1,100 um from table 0, so the reach is 1,200 um.
set table_lead 0.84
set table_slew 0.15
set table_reach 1200.0
set table_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1}
set tree_nets {}
foreach net [lrange [buffered_nets [[$block findBTerm $clock_port] getNet]] 1 end] {
    if {[$net getName] ni $trunk_nets} {
        lappend tree_nets [$net getName]
    }
}
foreach pin_name $table_pins {
    set target [expr {[mean_register_arrival] - $table_lead}]
    set box [[$block findITerm $pin_name] getBBox]
    set pin_x [ord::dbu_to_microns [$box xCenter]]
    set pin_y [ord::dbu_to_microns [$box yCenter]]
    set best {}
    foreach net_name $tree_nets {
        set driver [net_driver [$block findNet $net_name]]
        lassign [inst_center [$driver getInst]] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $table_reach
            || [get_property [get_pins [$driver getName]] arrival_max_rise] > $target} {
            continue
        }
        foreach cell $table_cells {
            foreach share {0.0 0.25 0.5 0.75 1.0} {
                trial_begin
                lassign [hang_table $pin_name $net_name $cell $share] lead slew
                trial_undo
                if {$slew > $table_slew} {
                    continue
                }
                if {$best eq "" || abs($lead - $table_lead) < abs([lindex $best 0] - $table_lead)} {
                    set best [list $lead $net_name $cell $share]
                }
            }
        }
    }
    if {$best eq ""} {
        fail "no tree net within $table_reach um arrives early enough for $pin_name"
    }
    lassign $best lead net_name cell share
    lassign [hang_table $pin_name $net_name $cell $share] lead slew buffer

    # Give the branch the plain rule of a leaf net, since the table leaves
    # few Metal2 tracks open beside its clock pin
    set branch [get_nets -of_objects [get_pins $pin_name]]
    [$block findNet [get_full_name $branch]] setNonDefaultRule NULL
    set_dont_touch $buffer
    set_dont_touch $branch
    puts [format "table clock %-32s on %-22s through %-13s at %.2f of the way leads by %.3f ns, slew %.3f ns" \
        $pin_name $net_name $cell $share $lead $slew]
}

# Return a partition's registers' arrival at the slow corner less the mean
# arrival at its broadcast and return registers
proc partition_offset {partition} {
    regexp {(\d+)$} $partition -> k
    set lanes {}
    foreach pin [all_registers -clock $::clock_port -clock_pins] {
        set name [get_full_name $pin]
        if {[string match "u_sequencer.g_broadcast\\\[$k\\\].*" $name]
            || [string match "u_egress.g_return\\\[$k\\\].*" $name]} {
            lappend lanes [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $lanes] == 0} {
        fail "no broadcast or return register under $partition"
    }
    set pin [get_pins $partition/$::clock_port]
    set inside [partition_insertion $::partition_lib [get_property $pin slew_max_rise]]
    return [expr {[get_property $pin arrival_max_rise] + $inside - [tcl::mathop::+ {*}$lanes] / [llength $lanes]}]
}

# Bring each partition's registers to its lanes. The trunk stands before the
# strip's tree, which balances the strip against the partitions but cannot
# make a partition later than its tap, and the partitions came out 0.14 to 0.19
# ns early. A partition over 50 ps early gets a delay stage beside its tap, the
# cell of the list that leaves it nearest its lanes.
set partition_lib [lsearch -inline $lib_files(slow) *$partition_master*]
set tap_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach partition [lsort -index 0 $partitions] {
    set name [lindex $partition 0]
    set offset [partition_offset $name]
    if {$offset > -0.05} {
        puts [format "partition %s lies %+.3f ns from its lanes" $name $offset]
        continue
    }
    set pin_name $name/$clock_port
    set net [[$block findITerm $pin_name] getNet]
    lassign [inst_center [[net_driver $net] getInst]] tap_x tap_y
    $net setDoNotTouch 0
    set best {}
    foreach cell $tap_cells {
        trial_begin
        insert_buffer -buffer_cell $cell -load_pins [list $pin_name] -location [list $tap_x $tap_y] \
            -buffer_name clock_tap_delay -net_name clock_tap_delay
        estimate_parasitics -placement
        set trial [partition_offset $name]
        trial_undo
        if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
            set best [list $cell $trial]
        }
    }
    lassign $best cell
    set delay [insert_buffer -buffer_cell $cell -load_pins [list $pin_name] -location [list $tap_x $tap_y] \
        -buffer_name clock_tap_delay -net_name clock_tap_delay]
    estimate_parasitics -placement
    $net setDoNotTouch 1
    set delay_net [[[$block findInst [get_full_name $delay]] findITerm X] getNet]
    route_nets_on_layers Metal4-Metal5 [get_nets [$delay_net getName]]
    set_dont_touch $delay
    $delay_net setDoNotTouch 1
    lappend trunk_nets [$delay_net getName]
    puts [format "partition %s lay %+.3f ns from its lanes, %+.3f ns behind %s" $name $offset [partition_offset $name] $cell]
}
detailed_placement

# Keep the strip's trees on Metal2 to Metal5 too, through the clock gates
set clock_nets {}
foreach port [list $clock_port ring_clk] {
    set nets [buffered_nets [[$block findBTerm $port] getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets {*}[buffered_nets [[$inst findITerm GCLK] getNet]]
            }
        }
    }
    foreach net $nets {
        if {[$net getName] ni $trunk_nets} {
            lappend clock_nets [$net getName]
        }
    }
}
route_nets_on_layers Metal2-Metal5 [get_nets $clock_nets]
puts "tree nets on Metal2 to Metal5: [llength $clock_nets]"

# Stop on a table whose lead misses by over 0.1 ns
foreach pin_name $table_pins {
    set lead [expr {[mean_register_arrival] - [get_property [get_pins $pin_name] arrival_max_rise]}]
    if {abs($lead - $table_lead) > 0.1} {
        fail [format "%s leads by %.3f ns, not %.2f" $pin_name $lead $table_lead]
    }
}
