# Layout stage helpers

set level $::env(LEVEL)
set build_dir $::env(BUILD)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root_dir [file dirname $flow_dir]
set_thread_count $::env(THREADS)
source $root_dir/tools/hooks.tcl

proc stage_banner {text} {
    puts "\n==== $::level: $text"
}

proc fail {text} {
    puts "FAIL: $text"
    error "$::level: $text"
}

# Read the kit, macro and partition views of one corner
proc read_views {corner} {
    foreach lef $::lef_files {
        read_lef $lef
    }
    foreach lib $::lib_files($corner) {
        read_liberty $lib
    }
}

# Apply the kit setup: don't-use cells and wire values before routing
proc apply_kit_setup {} {
    set kit_file $::root_dir/flow/kit/sg13g2.tcl
    if {![file exists $kit_file]} {
        fail "kit setup $kit_file is missing"
    }
    uplevel #0 [list source $kit_file]
}

# Read an SDC and stop on any constraint that matches nothing
proc read_constraints {sdc_file} {
    if {![file exists $sdc_file]} {
        fail "constraints $sdc_file are missing"
    }
    with_output_to_variable messages {
        read_sdc $sdc_file
    }
    puts $messages
    set unmatched [regexp -all -line {not found|matches nothing|no match} $messages]
    if {$unmatched > 0} {
        fail "$unmatched constraints in $sdc_file match nothing"
    }
}

# Stop on endpoints that no constraint reaches
proc check_constrained {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints
    }
    puts $report
    if {[regexp {There (is|are) (\d+) unconstrained endpoint} $report -> verb count]} {
        fail "$count unconstrained endpoints"
    }
    puts "constrained: every endpoint has a constraint"
}

# Return the core's corners in microns
proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
        ord::dbu_to_microns $value
    }]
}

# Return an instance's corners in microns
proc inst_box {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
    }]
}

# List the ports of a bus, or the scalar port, lowest bit first
proc bus_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
        lappend bits "$name\[$i\]"
    }
    if {[llength $bits] == 0} {
        fail "no port named $name"
    }
    return $bits
}

# List bits first to last of a bus
proc bits {name first last} {
    set list {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend list "$name\[$i\]"
    }
    return $list
}

# Place ports in a row along the south edge, centred on x, each pin
# reaching 0.72 um into the die
proc place_south_pins {ports layer pitch center} {
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set start [expr {$center - 0.5 * $pitch * ([llength $ports] - 1)}]
    set i 0
    foreach port $ports {
        set x [snap [expr {$start + $i * $pitch}] 0.48]
        place_pin -pin_name $port -layer $layer -location [list $x 0.36] -pin_size [list $width 0.72]
        incr i
    }
}

# Place ports in a column along the west edge, from y_top downwards
proc place_west_pins {ports layer pitch y_top} {
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set i 0
    foreach port $ports {
        set y [snap [expr {$y_top - $i * $pitch}] 0.42]
        place_pin -pin_name $port -layer $layer -location [list 0.36 $y] -pin_size [list 0.72 $width]
        incr i
    }
}

# Place each pin group on its edge: south rows centred on the die or an
# instance, west columns from west_top downwards
proc place_pin_groups {groups {west_top 0}} {
    set die [[ord::get_db_block] getDieArea]
    foreach group $groups {
        lassign $group edge layer center_ref names
        set ports {}
        foreach name $names {
            lappend ports {*}[bus_bits $name]
        }
        switch $edge {
            south {
                if {$center_ref eq "die"} {
                    set center [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
                } else {
                    lassign [inst_box [[ord::get_db_block] findInst $center_ref]] x0 - x1
                    set center [expr {0.5 * ($x0 + $x1)}]
                }
                place_south_pins $ports $layer $::pin_pitch_south $center
            }
            west {
                place_west_pins $ports $layer $::pin_pitch_west $west_top
            }
            default {
                fail "no pin placement for the $edge edge"
            }
        }
    }
}

# Stop on ports that have no pin shape
proc check_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] ports have no pin: [lrange $missing 0 9]"
    }
    puts "pins: every port placed"
}

# Snap a coordinate in microns down onto a pitch counted from zero
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Place a macro with its lower left corner on the site grid and fix it
proc place_block {inst_name orient x y} {
    set site_width 0.48
    set row_height 3.78
    place_macro -macro_name $inst_name -orientation $orient \
        -location [list [snap $x $site_width] [snap $y $row_height]] -exact
    set inst [[ord::get_db_block] findInst $inst_name]
    $inst setPlacementStatus FIRM
    return $inst
}

# Find the one macro instance whose name matches a pattern
proc find_block {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] macros match $pattern, one expected"
    }
    return [lindex $found 0]
}

# Make routing tracks on the cells' pin grid
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Check that macros are placed, fixed, inside the core, on grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set master [$inst getMaster]
        set box [$inst getBBox]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} {
            puts "macro $name is $status, not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        set orient [$inst getOrient]
        if {$orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
            puts "macro $name is turned $orient, which its master does not allow"
            incr faults
        }
        puts [format "macro %-24s %-32s %-5s at %.2f %.2f" $name [$master getName] $orient \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        fail "$faults macro faults"
    }
    puts "macros: [llength $macros] placed legally"
}

# List the vias of a supply net whose bottom layer is the one named
proc landing_vias {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq $layer_name} {
                lappend boxes [$sbox getBox]
            }
        }
    }
    return $boxes
}

# Count the macro supply pins that no grid via lands on, and print how
# many shapes of each pin the grid reaches
proc count_macro_supply_faults {} {
    set faults 0
    set via_cache [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin_name [[$iterm getMTerm] getName]
            if {$net eq "NULL"} {
                puts "macro [$inst getName] $pin_name is on no net"
                incr faults
                continue
            }
            set shapes 0
            set landed 0
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set key "[$net getName] [[$shape getTechLayer] getName]"
                    if {![dict exists $via_cache $key]} {
                        dict set via_cache $key [landing_vias $net [[$shape getTechLayer] getName]]
                    }
                    set box [$shape getBox]
                    $transform apply $box
                    incr shapes
                    foreach via [dict get $via_cache $key] {
                        if {[$via xMin] < [$box xMax] && [$via xMax] > [$box xMin]
                            && [$via yMin] < [$box yMax] && [$via yMax] > [$box yMin]} {
                            incr landed
                            break
                        }
                    }
                }
            }
            puts [format "macro %-24s %-10s on %s: %3d of %3d pin shapes under a grid via" \
                [$inst getName] $pin_name [$net getName] $landed $shapes]
            if {$landed == 0} {
                incr faults
            }
        }
    }
    return $faults
}

# Check that every supply pin is on a net and each supply net is one grid
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
                incr open_pins
            }
        }
    }
    if {$open_pins > 0} {
        fail "$open_pins supply pins on no net"
    }
    set macro_faults [count_macro_supply_faults]
    if {$macro_faults > 0} {
        fail "$macro_faults macro supply pins without a grid via"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName] {*}$args
            puts "grid: [$net getName] connected"
        }
    }
}

# Write the stage's database and a DEF of it
proc write_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    puts "wrote $::build_dir/$name.odb and .def"
}

# Return the partition's latest insertion delay at a clock slew, from the
# max_clock_tree_path table of its timing view
proc partition_insertion {lib_file slew} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
        $text -> template values]} {
        fail "$lib_file has no max_clock_tree_path table"
    }
    if {![regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
        fail "$lib_file has no template $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set s0 [lindex $slews $i-1]
    set s1 [lindex $slews $i]
    set d0 [lindex $delays $i-1]
    set d1 [lindex $delays $i]
    return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}
