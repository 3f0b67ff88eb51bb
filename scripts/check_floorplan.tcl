# Floorplan and scan check

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] .. flow lib scan.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]

set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}

stage_banner "check $stage"
read_views slow
read_db $build_dir/$stage.odb
apply_kit_setup
read_constraints $func_sdc
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Return the area of the union of boxes, clipped to the core
proc union_area {boxes} {
    lassign [core_box] cx0 cy0 cx1 cy1
    set clipped {}
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $cx0)}]
        set y0 [expr {max($y0, $cy0)}]
        set x1 [expr {min($x1, $cx1)}]
        set y1 [expr {min($y1, $cy1)}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend clipped [list $x0 $y0 $x1 $y1]
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xm [expr {0.5 * ([lindex $xs $i] + [lindex $xs $i+1])}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ym [expr {0.5 * ([lindex $ys $j] + [lindex $ys $j+1])}]
            foreach box $clipped {
                lassign $box x0 y0 x1 y1
                if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Measure utilization over the core less macros and their halos
stage_banner "utilization"
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {fill|decap} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lappend cells $inst
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set kept_out [union_area [lmap inst $macros {grow [inst_box $inst] $macro_halo}]]
set free_area [expr {$core_area - $kept_out}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "core %.0f um2, macros and halos %.0f um2, free %.0f um2" $core_area $kept_out $free_area]
puts [format "standard cells: %d, %.0f um2" [llength $cells] $cell_area]
if {[info exists utilization_target]} {
    puts [format "utilization: %.1f %% (target %.1f +- %.1f)" $utilization $utilization_target $utilization_tolerance]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        miss [format "utilization %.1f %% is off its target" $utilization]
    }
} else {
    puts [format "utilization: %.1f %% (no target at this level)" $utilization]
}

# Count cells inside the macros' halos and the placement blockages
stage_banner "keep-outs"
set keep_outs {}
foreach inst $macros {
    lappend keep_outs [$inst getName] [grow [inst_box $inst] [expr {$macro_halo - 0.01}]]
}
set blockage_index 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    lappend keep_outs "blockage $blockage_index" [grow $corners -0.01]
    incr blockage_index
}
foreach {name box} $keep_outs {
    set inside 0
    foreach inst $cells {
        if {[$inst isPlaced] && [overlaps [inst_box $inst] $box]} {
            incr inside
        }
    }
    puts [format "keep-out %-24s %s: %d cells inside" $name [lmap v $box {format %.1f $v}] $inside]
    if {$inside > 0} {
        miss "$inside cells inside the keep-out of $name"
    }
}

# Check that the members of each region lie inside it
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
    }]
    set members [$region getRegionInsts]
    set outside 0
    foreach inst $members {
        lassign [inst_box $inst] x0 y0 x1 y1
        set inside 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 >= $bx0 - 0.01 && $y0 >= $by0 - 0.01 && $x1 <= $bx1 + 0.01 && $y1 <= $by1 + 0.01} {
                set inside 1
            }
        }
        if {!$inside} {
            incr outside
        }
    }
    puts [format "region %-16s %4d cells, %d outside" [$region getName] [llength $members] $outside]
    if {$outside > 0} {
        miss "$outside cells of region [$region getName] lie outside it"
    }
}

# Check the macros' orientation and the edge their signal pins face
stage_banner "macros"
proc pin_side {inst} {
    lassign [inst_box $inst] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list south [expr {$y - $y0}] north [expr {$y1 - $y}] west [expr {$x - $x0}] east [expr {$x1 - $x}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    return $side
}
foreach {pattern expected_orient expected_side} $macro_targets {
    set matched 0
    foreach inst $macros {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        incr matched
        set orient [$inst getOrient]
        set side [pin_side $inst]
        puts [format "macro %-24s %-5s pins facing %s" [$inst getName] $orient $side]
        if {$orient ne $expected_orient || $side ne $expected_side} {
            miss "[$inst getName] is $orient facing $side, not $expected_orient facing $expected_side"
        }
    }
    if {$matched == 0} {
        miss "no macro matches $pattern"
    }
}

# Check each port's edge and layer, and the order of each pin group
stage_banner "pins"
proc port_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    return [list $x $y [[$box getTechLayer] getName]]
}
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
foreach group $pin_targets {
    lassign $group edge layer center_ref names
    set ports {}
    foreach name $names {
        lappend ports {*}[bus_bits $name]
    }
    set previous {}
    set order_faults 0
    set faults 0
    set sum 0.0
    foreach port $ports {
        lassign [port_place $port] x y port_layer
        set on_edge [dict get [list south [expr {$y < 1.0}] north [expr {$y > $die_y1 - 1.0}] \
            west [expr {$x < 1.0}] east [expr {$x > $die_x1 - 1.0}]] $edge]
        if {!$on_edge || $port_layer ne $layer} {
            incr faults
        }
        set along [expr {$edge in {south north} ? $x : -$y}]
        if {$previous ne "" && $along <= $previous} {
            incr order_faults
        }
        set previous $along
        set sum [expr {$sum + $x}]
    }
    set summary [format "%-5s %-9s %3d pins from %s to %s" $edge $layer [llength $ports] [lindex $ports 0] [lindex $ports end]]
    if {$center_ref ne ""} {
        if {$center_ref eq "die"} {
            set target [expr {0.5 * $die_x1}]
        } else {
            lassign [inst_box [$block findInst $center_ref]] x0 - x1
            set target [expr {0.5 * ($x0 + $x1)}]
        }
        set offset [expr {$sum / [llength $ports] - $target}]
        append summary [format ", centred %+.1f um from %s" $offset $center_ref]
        if {abs($offset) > 5.0} {
            miss "pins [lindex $ports 0] to [lindex $ports end] are [format %.1f $offset] um off the centre of $center_ref"
        }
    }
    puts $summary
    if {$faults > 0} {
        miss "$faults pins of group [lindex $ports 0] not on the $edge edge on $layer"
    }
    if {$order_faults > 0} {
        miss "$order_faults pins of group [lindex $ports 0] out of order"
    }
}

# Trace every scan chain from its input to its output, through buffers and inverters
stage_banner "scan chains"
set clock_map [register_clocks]
set traced 0
foreach chain $scan_chains {
    lassign $chain clock head_name tail_name
    set tail [chain_end_term $tail_name]
    set net [[chain_end_term $head_name] getNet]
    set length 0
    set last ""
    set closed 0
    set visited [dict create]
    while {$net ne "NULL"} {
        set reach [buffered_nets $net]
        if {[$tail getNet] in $reach} {
            set closed 1
            break
        }
        set next ""
        foreach reached $reach {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq "" || [dict exists $visited [$next getName]]} {
            break
        }
        dict set visited [$next getName] 1
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
    }
    puts [format "chain %-14s -> %-20s %5d flops, %s" $head_name $tail_name $length [expr {$closed ? "closed" : "OPEN"}]]
    if {!$closed} {
        miss "chain $head_name does not reach $tail_name"
    } elseif {$last ne "" && [synchronizer_first_stage $last $clock_map]} {
        miss "chain $head_name ends on [$last getName], a synchronizer's first stage"
    }
    incr traced $length
}
if {[info exists scan_links]} {
    foreach link $scan_links {
        lassign $link from to
        set joined [expr {[[chain_end_term $to] getNet] in [buffered_nets [[chain_end_term $from] getNet]]}]
        puts [format "link  %-20s -> %-20s %s" $from $to [expr {$joined ? "joined" : "OPEN"}]]
        if {!$joined} {
            miss "$from does not reach $to"
        }
    }
}
set scan_total 0
set plain_total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_sdf} [$master getName]]} {
        incr scan_total
    } elseif {[$master isSequential] && ![$master isBlock] && ![regexp {^sg13g2_slgcp} [$master getName]]} {
        incr plain_total
    }
}
set first_stages 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && [synchronizer_first_stage $inst $clock_map]} {
        incr first_stages
    }
}
puts "scan flops: $scan_total, on chains: $traced, plain flops: $plain_total, synchronizer first stages: $first_stages"
if {$traced != $scan_total || $plain_total > 0} {
    miss "[expr {$scan_total - $traced}] scan flops off the chains, $plain_total plain flops"
}

# Hold the routing layers to the locked limits
stage_banner "routing layers"
set limits_file $root_dir/signoff/$level.limits.toml
set limits_text [read [set handle [open $limits_file]]]
close $handle
regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
lassign [split $signal_layers -] - signal_top
set signal_level [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
puts "signal layers: $signal_layers, limit $top_layer"
if {$signal_level > $top_level} {
    miss "signal layers reach $signal_top, above $top_layer"
}
set supply_top ""
if {[regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $limits_text -> supply_top]} {
    set supply_level [[[ord::get_db_tech] findLayer $supply_top] getRoutingLevel]
    set highest 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    set highest [expr {max($highest, [[$sbox getTechLayer] getRoutingLevel])}]
                }
            }
        }
    }
    puts "supply wires up to routing level $highest, limit $supply_top (level $supply_level)"
    if {$highest > $supply_level} {
        miss "supply wires above $supply_top"
    }
}

# Measure the channels between macros side by side in a row
if {[info exists channel_limit]} {
    stage_banner "channels"
    set row {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend row [list $inst [lindex [inst_box $inst] 0]]
        }
    }
    set row [lsort -real -index 1 $row]
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
        set west [lindex $row $i 0]
        set east [lindex $row $i+1 0]
        set width [expr {[lindex [inst_box $east] 0] - [lindex [inst_box $west] 2]}]
        puts [format "channel %s - %s: %.2f um (limit %.1f)" [$west getName] [$east getName] $width $channel_limit]
        if {$width > $channel_limit || $width < 0} {
            miss "channel between [$west getName] and [$east getName] is [format %.2f $width] um"
        }
    }
}

# Keep wide TopMetal2 straps 5 um apart where they run side by side for over 50 um
if {[[ord::get_db_tech] findLayer TopMetal2] ne "NULL"} {
    stage_banner "TopMetal2 spacing"
    set straps {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
                    lappend straps [lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {ord::dbu_to_microns $value}]
                }
            }
        }
    }
    set wide {}
    foreach box $straps {
        lassign $box x0 y0 x1 y1
        if {min($x1 - $x0, $y1 - $y0) > 5.0} {
            lappend wide $box
        }
    }
    set closest ""
    set violations 0
    for {set i 0} {$i < [llength $wide]} {incr i} {
        lassign [lindex $wide $i] ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < [llength $wide]} {incr j} {
            lassign [lindex $wide $j] bx0 by0 bx1 by1
            set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {$run_x > 50.0 && $run_y < 0} {
                set gap [expr {-$run_y}]
            } elseif {$run_y > 50.0 && $run_x < 0} {
                set gap [expr {-$run_x}]
            } else {
                continue
            }
            if {$closest eq "" || $gap < $closest} {
                set closest $gap
            }
            if {$gap < 5.0} {
                incr violations
            }
        }
    }
    puts "TopMetal2 straps: [llength $straps], wider than 5 um: [llength $wide], closest side-by-side gap: [expr {$closest eq "" ? "none" : [format %.2f $closest]}] um"
    if {$violations > 0} {
        miss "$violations pairs of wide TopMetal2 straps closer than 5 um"
    }
}

stage_banner "result"
if {$misses > 0} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
