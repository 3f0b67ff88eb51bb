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

# Return the free spare of one of the kinds whose centre lies nearest a point
proc eco_nearest_spare {kinds x y} {
    set best ""
    set best_distance 1e18
    foreach kind $kinds {
        foreach inst [eco_free_spares $kind] {
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        fail "no free spare of kind $kinds"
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

        if {$kind eq "flop"} {
            eco_hook_flop [$inst getName]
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

# Return a list of nets and the nets behind buffers on them
proc eco_copies {net_names} {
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
    return $copies
}

# Return, of a list of nets and the nets behind buffers on them, the one with
# a pin nearest the change's anchor, so that taps stay near the change
proc eco_nearest_copy {net_names} {
    set copies [eco_copies $net_names]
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

# Return a register's clock arrival at the fast or slow corner of func
proc eco_clock_arrival {inst_name {corner fast}} {
    set scene [get_name [sta::cmd_scene]]
    set_scene func_$corner
    set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
    set arrival [get_property [get_pins $inst_name/CLK] $property]
    set_scene $scene
    if {![string is double -strict $arrival]} {
        fail "no clock arrives at $inst_name/CLK"
    }
    return $arrival
}

# Record the pins on every clock net: the nets that reach a clock pin, and
# every net that the tree builder marked as clock
proc eco_clock_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set clocked [expr {[$net getSigType] eq "CLOCK"}]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal]} {
                set clocked 1
                break
            }
        }
        if {!$clocked} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc eco_record_clocks {} {
    set ::eco_clock_start [eco_clock_pins]
    puts "eco: [dict size $::eco_clock_start] clock nets recorded"
}

# Write and read back the clock record, for a later session on the routed change
proc eco_write_clocks {file} {
    set handle [open $file w]
    dict for {name pins} $::eco_clock_start {
        puts $handle [list $name $pins]
    }
    close $handle
}

proc eco_read_clocks {file} {
    set ::eco_clock_start [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        dict set ::eco_clock_start [lindex $line 0] [lindex $line 1]
    }
    close $handle
    puts "eco: [dict size $::eco_clock_start] clock nets of the start read from $file"
}

# Stop if any clock net gained, lost or changed a pin
proc eco_audit_clocks {} {
    set now [eco_clock_pins]
    set changed {}
    dict for {name pins} $::eco_clock_start {
        if {![dict exists $now $name] || [dict get $now $name] ne $pins} {
            lappend changed $name
        }
    }
    dict for {name pins} $now {
        if {![dict exists $::eco_clock_start $name]} {
            lappend changed $name
        }
    }
    puts "eco: clock nets changed [llength $changed]"
    if {[llength $changed] > 0} {
        fail "the metal-only change edited [llength $changed] clock nets: [lrange $changed 0 9]"
    }
}

# Stop unless a spare register sits on a clock net and arrives within the
# registers' window at both corners, with margin
proc eco_check_clock {flop} {
    set net [[[eco_inst $flop] findITerm CLK] getNet]
    if {$net eq "NULL"} {
        fail "spare $flop has no clock"
    }
    foreach corner {slow fast} {
        set arrival [eco_clock_arrival $flop $corner]
        lassign $::eco_clock_window($corner) early late
        if {$arrival < $early + $::eco_clock_margin || $arrival > $late - $::eco_clock_margin} {
            fail [format "spare %s arrives at %.3f ns at the %s corner, outside %.3f to %.3f ns with %.3f ns of margin" \
                $flop $arrival $corner $early $late $::eco_clock_margin]
        }
    }
}

# Return the layers of a net's routed wire
proc eco_wire_layers {net_name} {
    set wire [[eco_net $net_name] getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        lappend layers [[$decoder getLayer] getName]
    }
    return [lsort -unique $layers]
}

# Stitch a new register into a clk chain, between the nearest two chained
# registers whose clocks arrive within 0.1 ns of its own at both corners, so
# that neither scan link rests on clock skew for hold
proc eco_stitch {flop} {
    lassign [[eco_inst $flop] getLocation] x y
    set own_fast [eco_clock_arrival $flop fast]
    set own_slow [eco_clock_arrival $flop slow]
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
        if {$previous_pin ne "Q" || [info exists ::eco_used($previous)] || ![regexp $::eco_core_flops $previous]} {
            continue
        }
        # The link's old wire must lie below Metal4, so that cutting it back
        # leaves no piece of the frozen layers open
        if {[lindex [lsort [concat Metal1 [eco_wire_layers [eco_net_of $previous Q]]]] end] ni {Metal1 Metal2 Metal3}} {
            continue
        }
        set near 1
        foreach member [list $name $previous] {
            if {abs([eco_clock_arrival $member fast] - $own_fast) > 0.1
                || abs([eco_clock_arrival $member slow] - $own_slow) > 0.1} {
                set near 0
            }
        }
        if {$near} {
            set best [list $previous $name]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no chain link within 0.1 ns of the clock of $flop"
    }
    lassign $best previous next
    eco_move_pin $flop SCD [eco_net_of $previous Q]
    eco_move_pin $next SCD [eco_net_of $flop Q]
    set ::eco_links($flop) $best
    puts [format "eco: %s chained %s -> %s -> %s, %.1f um away, clock %.3f / %.3f ns at fast / slow" \
        $flop $previous $flop $next [ord::dbu_to_microns $best_distance] $own_fast $own_slow]
}

# Hook a new register on its own clock, into a chain, and on reset and scan
# enable nets with room
proc eco_hook_flop {flop} {
    eco_check_clock $flop
    eco_stitch $flop
    eco_attach $flop RESET_B $::eco_reset_nets
    eco_attach $flop SCE $::eco_scan_enables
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

# Return the worst setup slack of the paths through a list of nets
proc eco_worst_through {nets} {
    set worst 1e9
    foreach path [find_timing_paths -through [get_nets $nets] -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst == 1e9} {
        fail "no timed path runs through $nets"
    }
    return $worst
}

# Time the tapped nets before the taps: the start's extracted slack, then
# the slack on placement estimates, against which the taps are judged
proc eco_time_taps {nets} {
    set ::eco_tapped $nets
    set scene [get_name [sta::cmd_scene]]
    set_scene func_slow
    set ::eco_tapped_start [eco_worst_through $nets]
    set_scene $scene
    puts [format "tapped paths %-16s worst setup slack %7.3f ns at func_slow, extracted" "at the start" $::eco_tapped_start]
    set ::eco_tapped_before [report_tapped "before the taps"]
    puts "every scene before the taps, on placement estimates:"
    report_scene_slacks
}

# Write a table of each new net and each old net with a new branch: its
# driver, fanout and the half perimeter of its pins
proc eco_net_table {file} {
    set names $::eco_new_nets
    foreach line $::eco_plan_lines {
        lassign [split $line " "] action name
        if {$action eq "branch" && [lsearch -exact $names $name] < 0} {
            lappend names $name
        }
    }
    set handle [open $file w]
    puts $handle [format "%-34s %-4s %6s %9s  %s" net kind fanout length_um driver]
    set longest 0
    foreach name [lsort -dictionary $names] {
        set net [eco_net $name]
        set driver "-"
        set fanout 0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
            } else {
                incr fanout
            }
        }
        set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set longest [expr {max($longest, $length)}]
        set kind [expr {[lsearch -exact $::eco_new_nets $name] >= 0 ? "new" : "tap"}]
        puts $handle [format "%-34s %-4s %6d %9.1f  %s" $name $kind $fanout $length $driver]
    }
    close $handle
    puts [format "eco: wrote the table of %d nets to %s, the longest %.1f um" [llength $names] $file $longest]
}
