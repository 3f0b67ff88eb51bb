# Metal-only ECO on spare cells

# These procedures only rewire cells that exist. None of them creates,
# removes, moves or resizes a cell, and eco_audit_cells stops the stage if
# anything else did.

array set eco_used {}
array set eco_implements {}
array set eco_plan {}
set eco_plan_lines {}
set eco_new_nets {}

# Look up an instance, a pin and its net by name
proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc eco_iterm {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $inst_name/$pin"
    }
    return $iterm
}

proc eco_net_of {inst_name pin} {
    set net [[eco_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} {
        fail "$inst_name/$pin is not connected"
    }
    return [$net getName]
}

proc eco_driver_of {net_name} {
    foreach iterm [[eco_net $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    fail "net $net_name has no driver"
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

# Record every cell's master, place and orientation before the edits
proc eco_record_cells {} {
    array unset ::eco_start
    foreach inst [[ord::get_db_block] getInsts] {
        set ::eco_start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    puts "eco: [array size ::eco_start] cells recorded"
}

# Write the attributes that a DEF leaves out: the spare cluster count and
# what is kept from repair, for a later session on the routed change
proc eco_write_attributes {file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    puts $handle [list clusters [[odb::dbIntProperty_find $block spare_clusters] getValue]]
    set core [$block getCoreArea]
    puts $handle [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            puts $handle [list cell [$inst getName]]
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            puts $handle [list net [$net getName]]
        }
    }
    close $handle
}

proc eco_read_attributes {file} {
    set block [ord::get_db_block]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign $line kind name
        switch $kind {
            clusters { odb::dbIntProperty_create $block spare_clusters $name }
            core {
                set box [odb::Rect]
                $box init {*}$name
                $block setCoreArea $box
            }
            cell { [eco_inst $name] setDoNotTouch 1 }
            net { [eco_net $name] setDoNotTouch 1 }
        }
    }
    close $handle
}

# Write and read back the record, for a later session on the routed change
proc eco_write_cells {file} {
    set handle [open $file w]
    foreach name [lsort [array names ::eco_start]] {
        puts $handle [list $name {*}$::eco_start($name)]
    }
    close $handle
}

proc eco_read_cells {file} {
    array unset ::eco_start
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set ::eco_start([lindex $line 0]) [lrange $line 1 end]
    }
    close $handle
    puts "eco: [array size ::eco_start] cells of the start read from $file"
}

# Stop unless every cell is where it was, with its master, and no cell came or went
proc eco_audit_cells {} {
    set added {}
    set moved {}
    set resized {}
    set present 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![info exists ::eco_start($name)]} {
            lappend added $name
            continue
        }
        incr present
        lassign $::eco_start($name) master x y orient status
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        }
        if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [list $x $y $orient $status]} {
            lappend moved $name
        }
    }
    set removed [expr {[array size ::eco_start] - $present}]
    puts "eco: cells added [llength $added], removed $removed, moved [llength $moved], resized [llength $resized]"
    if {[llength $added] > 0 || $removed > 0 || [llength $moved] > 0 || [llength $resized] > 0} {
        fail "the metal-only change added [llength $added], removed $removed, moved [llength $moved] and resized [llength $resized] cells: [lrange [concat $added $moved $resized] 0 9]"
    }
    return [list $added $removed $moved $resized]
}

# Return the cluster number, kind and index of a spare's name, or nothing
proc eco_spare_kind {name} {
    set kinds [join [lmap {kind master count} $::spare_kinds {set kind}] |]
    if {[regexp "^spare_c(\\d+)_($kinds)(\\d+)\$" $name -> cluster kind index]} {
        return [list $cluster $kind $index]
    }
    return ""
}

# List the spares of a kind that this change has not used
proc eco_free_spares {kind} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        set parts [eco_spare_kind [$inst getName]]
        if {$parts ne "" && [lindex $parts 1] eq $kind && ![info exists ::eco_used([$inst getName])]
} {
            lappend free $inst
        }
    }
    return $free
}

# Return the free spare of a kind whose centre lies nearest a point. A flop
# goes to a cluster that still has two free inverters if one lies within
# 150 um more, so that a clock pair can stand beside it.
proc eco_nearest_spare {kind x y} {
    set ranked {}
    foreach inst [eco_free_spares $kind] {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        lappend ranked [list $distance $inst]
    }
    if {[llength $ranked] == 0} {
        fail "no free spare of kind $kind"
    }
    set ranked [lsort -real -index 0 $ranked]
    if {$kind eq "flop"} {
        set limit [expr {[lindex $ranked 0 0] + [ord::microns_to_dbu 150.0]}]
        foreach entry $ranked {
            lassign $entry distance inst
            if {$distance > $limit} {
                break
            }
            set cluster [lindex [eco_spare_kind [$inst getName]] 0]
            set inverters 0
            foreach free [concat [eco_free_spares inv] [eco_free_spares nor2]] {
                if {[lindex [eco_spare_kind [$free getName]] 0] == $cluster} {
                    incr inverters
                }
            }
            if {$inverters >= 2} {
                return $inst
            }
        }
    }
    return [lindex $ranked 0 1]
}

# Return two free inverting spares, inverters or NOR2 gates whose second
# input stays tied low, from the cluster nearest a point that has two
proc eco_nearest_pair {x y} {
    set clusters [dict create]
    foreach kind {inv nor2} {
        foreach inst [eco_free_spares $kind] {
            dict lappend clusters [lindex [eco_spare_kind [$inst getName]] 0] $inst
        }
    }
    set best ""
    set best_distance 1e18
    dict for {cluster insts} $clusters {
        if {[llength $insts] < 2} {
            continue
        }
        set box [[lindex $insts 0] getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best [lrange $insts 0 1]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no cluster has two free inverting spares"
    }
    return $best
}

# Note a plan line for the wiring step
proc eco_plan_add {args} {
    lappend ::eco_plan_lines [join $args " "]
}

# Move a pin onto a net, and plan the wiring: the pin's old wire is cut
# back, and the pin gets a branch of the net's wire
proc eco_move_pin {inst_name pin net_name} {
    set block [ord::get_db_block]
    set iterm [eco_iterm $inst_name $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend ::eco_new_nets $net_name
        eco_plan_add new $net_name
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            return
        }
        eco_plan_add cut [$old getName] $inst_name $pin
        # A spare's tie net is kept from repair: let go of it for this one pin
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect $net
    eco_plan_add branch $net_name $inst_name $pin
}

# Take a spare for a gate or register of the new netlist: it loses
# dont_touch, and the caller connects its pins
proc eco_take_spare {inst implements} {
    set name [$inst getName]
    if {[info exists ::eco_used($name)]} {
        fail "spare $name is taken twice"
    }
    set ::eco_used($name) 1
    set ::eco_implements($name) $implements
    $inst setDoNotTouch 0
    puts [format "eco: %-20s for %-34s at %8.2f %8.2f" $name $implements \
        [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}

# Centre of the placed pins on a list of existing nets, in database units
proc eco_pins_centre {net_names} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach name $net_names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        # A net of the start counts with its pin nearest the change's anchor
        set nearest {}
        foreach iterm [$net getITerms] {
            set owner [[$iterm getInst] getName]
            if {[string match spare_* $owner] && ![info exists ::eco_used($owner)]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            if {[lsearch -exact $::eco_new_nets $name] < 0} {
                set distance [expr {abs($x - [lindex $::eco_anchor 0]) + abs($y - [lindex $::eco_anchor 1])}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $x $y]
                }
                continue
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$nearest ne ""} {
            incr sum_x [lindex $nearest 1]
            incr sum_y [lindex $nearest 2]
            incr count
        }
    }
    return [list $count $sum_x $sum_y]
}

# Map the logical gates of the change onto spares, the gate with most placed
# neighbours first, each onto the free spare of its kind nearest the centre
# of its placed pins. A gate is a list of name, kind, implements and pin-net
# pairs; a pin with net TIE stays on its cluster's tie net.
proc eco_map_gates {gates} {
    set waiting $gates
    while {[llength $waiting] > 0} {
        set best -1
        set best_count 0
        set index 0
        foreach gate $waiting {
            lassign $gate name kind implements pins
            set nets {}
            foreach {pin net} $pins {
                if {$net ne "TIE"} {
                    lappend nets $net
                }
            }
            lassign [eco_pins_centre $nets] count sum_x sum_y
            if {$count > $best_count} {
                set best $index
                set best_count $count
                set best_x [expr {$sum_x / $count}]
                set best_y [expr {$sum_y / $count}]
            }
            incr index
        }
        if {$best < 0} {
            fail "gates without placed neighbours: [lmap gate $waiting {lindex $gate 0}]"
        }
        lassign [lindex $waiting $best] name kind implements pins launch
        set inst [eco_nearest_spare $kind $best_x $best_y]
        eco_take_spare $inst $implements
        set ::eco_gate_inst($name) [$inst getName]
        foreach {pin net} $pins {
            if {$net ne "TIE"} {
                eco_move_pin [$inst getName] $pin $net
            }
        }

        # Clock, chain, reset and scan enable of a new register, while the
        # inverters beside it are still free for a clock pair
        if {$kind eq "flop"} {
            eco_clock_and_chain [$inst getName] $launch $::eco_clock_nets
            eco_attach [$inst getName] RESET_B $::eco_reset_nets
            eco_attach [$inst getName] SCE $::eco_scan_enables
        }
        set waiting [lreplace $waiting $best $best]
    }
}

# Count the sink pins of a net
proc eco_loads {net_name} {
    set loads 0
    foreach iterm [[eco_net $net_name] getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Return the earliest clock arrival at the fast corner over the clock pins of
# a net's registers
proc eco_leaf_arrival {net_name} {
    set scene [get_name [sta::cmd_scene]]
    set_scene func_fast
    set arrival 1e9
    foreach iterm [[eco_net $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach property {arrival_min_rise} {
            set value [get_property $pin $property]
            if {[string is double -strict $value]} {
                set arrival [expr {min($arrival, $value)}]
            }
        }
    }
    set_scene $scene
    return $arrival
}

# Return, of a list of nets and the nets behind buffers on them, the one with
# a pin nearest the change's anchor, so that taps stay near the change
proc eco_nearest_copy {net_names} {
    set copies {}
    set waiting $net_names
    while {[llength $waiting] > 0} {
        set name [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {[lsearch -exact $copies $name] >= 0} {
            continue
        }
        lappend copies $name
        foreach iterm [[eco_net $name] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend waiting [[[$inst getFirstOutput] getNet] getName]
            }
        }
    }
    set best ""
    set best_distance 1e18
    foreach name $copies {
        foreach iterm [[eco_net $name] getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            set distance [expr {abs($x - [lindex $::eco_anchor 0]) + abs($y - [lindex $::eco_anchor 1])}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    puts [format "eco: tap %s of {%s}, %.1f um from the anchor" $best $copies [ord::dbu_to_microns $best_distance]]
    return $best
}

# Tell whether a clock net drives registers alone, as a leaf of the tree does
proc eco_true_leaf {net_name} {
    foreach iterm [[eco_net $net_name] getITerms] {
        if {![$iterm isOutputSignal] && ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Return the fast corner's clock arrival at a register
proc eco_clock_arrival {inst_name} {
    set scene [get_name [sta::cmd_scene]]
    set_scene func_fast
    set arrival [get_property [get_pins $inst_name/CLK] arrival_min_rise]
    set_scene $scene
    if {![string is double -strict $arrival]} {
        return 1e9
    }
    return $arrival
}

# Hang a new register on the nearest clock leaf with room under the fanout
# limit, and stitch it into a clk chain in front of a register on that leaf,
# best one whose chain predecessor is on the leaf or arrives no earlier. Hold decides
# whether the leaf serves: where it arrives later than the registers that
# launch the data, the stage's hold timing must show the margin.
proc eco_clock_and_chain {flop launch_flops leaves} {
    lassign [[eco_inst $flop] getLocation] x y
    set limit 1e9
    foreach launch $launch_flops {
        set limit [expr {min($limit, [eco_leaf_arrival [eco_net_of $launch CLK]])}]
    }
    set best ""
    set best_key {2 1e18}
    foreach leaf $leaves {
        # Leave out nets high in the tree, which arrive far earlier than the registers around
        if {[eco_loads $leaf] >= 8 || $limit - [eco_leaf_arrival $leaf] > 0.1} {
            continue
        }
        if {![eco_true_leaf $leaf] && $limit - [eco_leaf_arrival $leaf] > 0.08} {
            continue
        }
        set late [expr {[eco_leaf_arrival $leaf] > $limit}]
        lassign [eco_driver_of $leaf] driver
        lassign [[eco_inst $driver] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]

        # Needs a chain link whose sink is on this leaf, best with its
        # predecessor on the leaf too or arriving no earlier
        set link ""
        set link_rank 3
        set leaf_arrival [eco_leaf_arrival $leaf]
        foreach iterm [[eco_net $leaf] getITerms] {
            set sink [[$iterm getInst] getName]
            if {[$iterm isOutputSignal] || [info exists ::eco_used($sink)]} {
                continue
            }
            set scan_in [[eco_inst $sink] findITerm SCD]
            if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
                continue
            }
            lassign [eco_driver_of [[$scan_in getNet] getName]] previous previous_pin
            if {$previous_pin ne "Q" || [[[eco_inst $previous] findITerm CLK] getNet] eq "NULL"} {
                continue
            }
            set previous_leaf [eco_net_of $previous CLK]
            set rank [expr {$previous_leaf eq $leaf ? 0 : ([eco_leaf_arrival $previous_leaf] >= $leaf_arrival - 0.05 ? 1 : 2)}]
            if {$link eq "" || $rank < $link_rank} {
                set link [list $previous $sink]
                set link_rank $rank
            }
        }
        if {$link eq ""} {
            set link [eco_nearest_link $flop $leaf_arrival]
            set link_rank 3
        }
        if {$link eq ""} {
            continue
        }
        # A leaf needs no clock pair, so it wins over a nearer net within 200 um
        set rank $distance
        if {![eco_true_leaf $leaf]} {
            set rank [expr {$distance + [ord::microns_to_dbu 200.0]}]
        }
        if {$rank < [lindex $best_key 1]} {
            set best_distance $distance
            set best $leaf
            set best_link $link
            set best_key [list $late $rank]
            set best_rank $link_rank
        }
    }
    if {$best eq ""} {
        fail "no clock leaf with room and a chain link for $flop"
    }
    if {[lindex $best_key 0]} {
        puts [format "eco: the nearest leaf with room arrives after %.3f ns for %s, so hold is timed" $limit $flop]
    }
    lassign $best_link previous next

    # A net above the leaves arrives early: a pair of spare inverters brings
    # the register's clock nearer to that of the registers around it
    set clock_net $best
    if {![eco_true_leaf $best]} {
        lassign [[eco_inst $flop] getLocation] x y
        lassign [eco_nearest_pair $x $y] first second
        foreach inst [list $first $second] {
            eco_take_spare $inst $::eco_implements($flop).clock_pair
        }
        eco_move_pin [$first getName] A $best
        eco_move_pin [$first getName] Y eco_clock_${flop}_n
        eco_move_pin [$second getName] A eco_clock_${flop}_n
        eco_move_pin [$second getName] Y eco_clock_$flop
        set clock_net eco_clock_$flop
    }
    if {$best_rank == 3} {
        puts "eco: no chain link on $best, so $flop goes into the nearest link of another leaf"
    }
    eco_move_pin $flop CLK $clock_net
    eco_move_pin $flop SCD [eco_net_of $previous Q]
    eco_move_pin $next SCD [eco_net_of $flop Q]
    puts [format "eco: %s on %s (fast arrival %.3f ns, launch at %.3f ns, driver %.1f um away), chain %s -> %s -> %s" \
        $flop $best [eco_leaf_arrival $best] $limit [ord::dbu_to_microns $best_distance] $previous $flop $next]
}

# Return the chain link nearest a register: a core register and the register
# whose output feeds its scan input
proc eco_nearest_link {flop leaf_arrival} {
    lassign [[eco_inst $flop] getLocation] x y
    set best ""
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp $::eco_core_flops $name] || [info exists ::eco_used($name)]} {
            continue
        }
        lassign [$inst getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set scan_in [$inst findITerm SCD]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            continue
        }
        lassign [eco_driver_of [[$scan_in getNet] getName]] previous previous_pin
        if {$previous_pin ne "Q" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        if {[eco_clock_arrival $name] <= $leaf_arrival + 0.1} {
            set best [list $previous $name]
            set best_distance $distance
        }
    }
    return $best
}

# Hang a new register's pin on the nearest net of a tree with room under the
# fanout limit, measured from the net's driver
proc eco_attach {flop pin nets} {
    lassign [[eco_inst $flop] getLocation] x y
    set best ""
    set best_distance 1e18
    foreach name $nets {
        if {[eco_loads $name] >= 8} {
            continue
        }
        lassign [eco_driver_of $name] driver
        lassign [[eco_inst $driver] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no net with room for $flop/$pin"
    }
    eco_move_pin $flop $pin $best
    puts [format "eco: %s/%s on %s, driver %.1f um away" $flop $pin $best [ord::dbu_to_microns $best_distance]]
}

# List the nets on a pin of the registers whose names match, driven by a
# cell whose name matches
proc eco_tree_nets {pin flop_pattern driver_pattern} {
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

# Write the spare map: each used spare, what it implements, and every
# signal pin with its net
proc eco_write_map {file title} {
    set handle [open $file w]
    puts $handle "# $title"
    puts $handle "# Generated by the metal-only ECO stage (flow/lib/metal_eco.tcl); do not edit"
    puts $handle "# spare kind implements pin=net ..."
    foreach name [lsort -dictionary [array names ::eco_used]] {
        lassign [eco_spare_kind $name] cluster kind index
        set pins {}
        foreach iterm [[eco_inst $name] getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
        puts $handle "$name $kind $::eco_implements($name) [join [lsort $pins] " "]"
    }
    close $handle
    puts "eco: wrote the spare map of [array size ::eco_used] spares to $file"
}

# Write the wiring plan: cut pins, new branches and new nets
proc eco_write_plan {file} {
    set handle [open $file w]
    foreach line $::eco_plan_lines {
        puts $handle $line
    }
    close $handle
    puts "eco: wrote [llength $::eco_plan_lines] plan lines to $file"
}
