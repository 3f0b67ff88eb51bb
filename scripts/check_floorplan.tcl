# Floorplan and scan check

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] .. flow lib scan.tcl]
source [file join [file dirname [info script]] .. flow lib spares.tcl]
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

# Read the spare map of a metal-only change, if one is given
set spare_map [dict create]
set map_given [info exists ::env(SPARE_MAP)]
if {$map_given} {
    set spare_map [read_spare_map $::env(SPARE_MAP)]
}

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

# Measure utilization over the core less macros and their halos. A used
# spare counts as a cell of the design.
stage_banner "utilization"
set cell_area 0.0
set spare_area 0.0
set unused_count 0
set cells {}
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {fill|decap} [$master getName]]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
        if {![dict exists $spare_map [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr unused_count
        }
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set kept_out [union_area [lmap inst $macros {grow [inst_box $inst] $macro_halo}]]
set free_area [expr {$core_area - $kept_out}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set design_utilization [expr {100.0 * ($cell_area - $spare_area) / $free_area}]
puts [format "core %.0f um2, macros and halos %.0f um2, free %.0f um2" $core_area $kept_out $free_area]
puts [format "standard cells: %d, %.0f um2, of which %sspares %d, %.0f um2" \
    [llength $cells] $cell_area [expr {$map_given ? "unused " : ""}] $unused_count $spare_area]
puts [format "utilization without the spares: %.1f %%" $design_utilization]

# Judge the target with the spares, which take row space like any other cell.
# The target holds at placement only, before the clock tree and hold buffers.
if {[info exists utilization_target] && $stage eq "2_place"} {
    puts [format "utilization with the spares: %.1f %% (target %.1f +- %.1f)" $utilization $utilization_target $utilization_tolerance]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        miss [format "utilization %.1f %% is off its target" $utilization]
    }
} elseif {[info exists utilization_target]} {
    puts [format "utilization with the spares: %.1f %% (the target of %.1f +- %.1f holds at 2_place)" \
        $utilization $utilization_target $utilization_tolerance]
} else {
    puts [format "utilization with the spares: %.1f %% (no target at this level)" $utilization]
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

# Count the design's flops. The spare flops are left out by name, since they
# are on no chain and their reset is tied low. A spare flop that the map uses
# is a register of the design and must be on a chain.
set scan_total 0
set plain_total 0
set spare_flops 0
set used_flops 0
set first_stages 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $spare_map [$inst getName]] && [$master isSequential]} {
        incr used_flops
    }
    if {[string match spare_* [$inst getName]] && ![dict exists $spare_map [$inst getName]]} {
        if {[$master isSequential]} {
            incr spare_flops
        }
    } elseif {[regexp {^sg13g2_sdf} [$master getName]]} {
        incr scan_total
        if {[synchronizer_first_stage $inst $clock_map]} {
            incr first_stages
        }
    } elseif {[$master isSequential] && ![$master isBlock] && ![regexp {^sg13g2_slgcp} [$master getName]]} {
        incr plain_total
    }
}
puts "scan flops: $scan_total, on chains: $traced, plain flops: $plain_total, synchronizer first stages: $first_stages"
if {$map_given} {
    puts "unused spare flops left out by name: $spare_flops, used spare flops counted as scan flops: $used_flops"
} else {
    puts "spare flops left out by name: $spare_flops"
}
if {$traced != $scan_total || $plain_total > 0} {
    miss "[expr {$scan_total - $traced}] scan flops off the chains, $plain_total plain flops"
}

# Group the spares into clusters and hold each to the mix
stage_banner "spare clusters"
set spare_mix {
    flop  sg13g2_sdfrbpq_1 1
    mux   sg13g2_mux2_1    2
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    2
    inv   sg13g2_inv_2     2
    nand3 sg13g2_nand3_1   1
    aoi21 sg13g2_a21oi_1   1
    oai21 sg13g2_o21ai_1   1
    tie   sg13g2_tielo     4
}
set mix_kinds {}
foreach {kind master count} $spare_mix {
    lappend mix_kinds $kind
    set spare_master($kind) $master
    set spare_count($kind) $count
}
set clusters [dict create]
set off_scheme {}
foreach inst $spares {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp "^spare_c(\\d+)_([join $mix_kinds |])(\\d+)\$" $name -> cluster kind index]
        || $master ne $spare_master($kind) || $index >= $spare_count($kind)} {
        lappend off_scheme "$name ($master)"
        continue
    }
    dict lappend clusters $cluster $kind $inst
}
if {[llength $off_scheme] > 0} {
    miss "[llength $off_scheme] spares are off the naming scheme or the mix: [lrange $off_scheme 0 4]"
}

# Count each cluster's kinds and find its centre. The centre takes every cell
# as inserted, used or not, because cells never move in a metal-only change.
set cluster_centers [dict create]
set complete 0
foreach kind $mix_kinds {
    set total($kind) 0
    set left($kind) 0
}
foreach cluster [lsort -integer [dict keys $clusters]] {
    set held [dict create]
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $clusters $cluster]
    foreach {kind inst} $members {
        dict incr held $kind
        incr total($kind)
        if {![dict exists $spare_map [$inst getName]]} {
            incr left($kind)
        }
        lassign [inst_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set size [expr {[llength $members] / 2}]
    dict set cluster_centers $cluster [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    set short {}
    foreach kind $mix_kinds {
        set count [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
        if {$count < $spare_count($kind)} {
            lappend short "$kind ($count of $spare_count($kind))"
        }
    }
    if {[llength $short] > 0} {
        miss "spare cluster $cluster is short of [join $short {, }]"
    } else {
        incr complete
    }
}
foreach kind $mix_kinds {
    if {$map_given} {
        puts [format "%-6s %-17s %d a cluster, %4d in all, %4d left unused" \
            $kind $spare_master($kind) $spare_count($kind) $total($kind) $left($kind)]
    } else {
        puts [format "%-6s %-17s %d a cluster, %4d in all" $kind $spare_master($kind) $spare_count($kind) $total($kind)]
    }
}
if {$map_given} {
    puts "used spares: [dict size $spare_map], [tcl::mathop::+ {*}[lmap kind $mix_kinds {set left($kind)}]] left unused"
}
puts "clusters: [dict size $clusters], complete: $complete"

# Hold each cluster to a clock leaf with room for two more sinks under the
# fanout limit of 8 within 100 um of its centre, once the tree is built
stage_banner "leaves beside the spare clusters"
if {[llength [clock_leaves $spare_clock_port]] == 0} {
    puts "no $spare_clock_port tree at $stage: the leaves are judged from 3_cts on"
} else {
    set with_room 0
    foreach row [spare_leaf_room $spare_clock_port 8 100.0] {
        lassign $row cluster net distance loads room
        puts [format "cluster %2d: leaf %-26s %6.1f um from the centre, %d of 8 pins" $cluster $net $distance $loads]
        if {$room} {
            incr with_room
        } else {
            miss "spare cluster $cluster has no $spare_clock_port leaf with room for two sinks within 100 um"
        }
    }
    puts "clusters with a leaf with room within 100 um: $with_room of [dict size $clusters]"
}
if {[dict size $clusters] == 0} {
    miss "no spare clusters at this level"
}

# Return the distance from a point to the nearest cluster centre, and that cluster
proc nearest_cluster {x y centers} {
    set best ""
    set best_cluster ""
    dict for {cluster center} $centers {
        lassign $center cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set best_cluster $cluster
        }
    }
    return [list $best $best_cluster]
}

# Measure the straight line from each register of the design to the centre
# of its nearest cluster
stage_banner "spare distance"
if {[info exists spare_pitch]} {
    puts "limit: spare_pitch $spare_pitch um"
} else {
    miss "spare_pitch is not set for $level, so the distance has no limit"
}
set registers {}
set used_registers 0
foreach inst $cells {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $spare_map [$inst getName]]} {
        incr used_registers
    } elseif {[string match spare_* [$inst getName]]} {
        continue
    }
    lappend registers $inst
}
if {$map_given} {
    puts "used spare flops among the registers: $used_registers"
}
if {[dict size $cluster_centers] == 0} {
    miss "no cluster to measure the [llength $registers] registers from"
} else {
    set worst 0.0
    set worst_register ""
    set worst_cluster ""
    set beyond 0
    foreach inst $registers {
        lassign [inst_center $inst] x y
        lassign [nearest_cluster $x $y $cluster_centers] distance cluster
        if {$distance > $worst} {
            set worst $distance
            set worst_register [$inst getName]
            set worst_cluster $cluster
        }
        if {[info exists spare_pitch] && $distance > $spare_pitch} {
            incr beyond
        }
    }
    puts [format "registers: %d, largest distance to a cluster %.1f um (%s to cluster %s)" \
        [llength $registers] $worst $worst_register $worst_cluster]
    if {[info exists spare_pitch] && $worst > $spare_pitch} {
        miss [format "%d registers lie over %.0f um from a cluster, the farthest %.1f um" $beyond $spare_pitch $worst]
    }
}

# Spare cells that release 1.1's line initialization (54 gates, 5 flops)
# takes when built from the mix, by kind:
#
#   gate in 1.1        count   cells from the mix       cells
#   MUX2                  17   MUX2                        17
#   NOR2, B inverted      15   NOR2, INV                   30
#   NOR2                   6   NOR2                         6
#   OR2                    6   NOR2, INV                   12
#   AND2                   2   NAND2, INV                   4
#   AND3                   1   NAND3, INV                   2
#   NOR4                   2   2 NOR2, NAND2, INV           8
#   AND4                   1   2 NAND2, NOR2                3
#   OR4                    1   2 NOR2, NAND2                3
#   NAND3                  1   NAND3                        1
#   INV                    2   INV                          2
#   all                   54                               88
#
# Synthesis keeps the hierarchy only in register and clock gate names
# (u_sequencer.reinit_pending$_DFFE_PP0P_), so those cells mark the blocks.
# A used spare flop marks the block of the register it implements, and only
# the spares that no map uses count towards the need.
set reach_radius 150.0
set reach_blocks {bvct_top {u_sequencer u_registers u_ring_crossing}}
set reach_need {flop 5 mux 17 nand2 7 nor2 34 inv 28 nand3 2 aoi21 0 oai21 0}
if {[dict exists $reach_blocks $level]} {
    stage_banner "spare reach"
    set reached {}
    foreach prefix [dict get $reach_blocks $level] {
        set points {}
        foreach inst $cells {
            set name [$inst getName]
            if {[dict exists $spare_map $name] && [dict get $spare_map $name kind] eq "flop"} {
                set name [dict get $spare_map $name target]
            }
            if {[string match "$prefix.*" $name]} {
                lappend points [inst_center $inst]
            }
        }
        set near {}
        dict for {cluster center} $cluster_centers {
            lassign $center x y
            foreach point $points {
                lassign $point px py
                if {hypot($x - $px, $y - $py) <= $reach_radius} {
                    lappend near $cluster
                    break
                }
            }
        }
        puts [format "%-16s %4d cells, %3d clusters within %.0f um" $prefix [llength $points] [llength $near] $reach_radius]
        if {[llength $points] == 0} {
            miss "no cell of $prefix to measure the reach from"
        }
        set reached [lsort -unique [concat $reached $near]]
    }
    set held [dict create]
    foreach cluster $reached {
        foreach {kind inst} [dict get $clusters $cluster] {
            if {![dict exists $spare_map [$inst getName]]} {
                dict incr held $kind
            }
        }
    }
    puts [format "clusters within %.0f um: %d of %d" $reach_radius [llength $reached] [dict size $clusters]]
    foreach {kind need} $reach_need {
        set count [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
        puts [format "%-6s %4d %sin reach, %3d needed" $kind $count [expr {$map_given ? "unused " : ""}] $need]
        if {$count < $need} {
            miss "only $count spare $kind cells within [format %.0f $reach_radius] um of the control logic, $need needed"
        }
    }
}

# Check that every spare input is tied low but the flop's clock, which must be
# on the clk tree, every output open, and the tie fanout. A used spare is held
# to its map by the stages' own spare check instead.
stage_banner "spare ties"
set tie_fanout_limit 8
set ties 0
set worst_fanout 0
set worst_tie ""
set over_limit 0
set inputs 0
set untied {}
set outputs 0
set connected {}
set used_spares 0
set clocked_flops 0
set clock_tree_nets [lmap net [buffered_nets [[$block findBTerm $spare_clock_port] getNet]] {$net getName}]
foreach inst $spares {
    if {[dict exists $spare_map [$inst getName]]} {
        incr used_spares
        continue
    }
    set is_tie [expr {[[$inst getMaster] getName] eq "sg13g2_tielo"}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$is_tie} {
            incr ties
            set fanout 0
            if {$net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        incr fanout
                    }
                }
                incr fanout [llength [$net getBTerms]]
            }
            if {$fanout > $worst_fanout} {
                set worst_fanout $fanout
                set worst_tie [$inst getName]
            }
            if {$fanout > $tie_fanout_limit} {
                incr over_limit
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $spare_clock_pin} {
            if {$net ne "NULL" && [$net getName] in $clock_tree_nets} {
                incr clocked_flops
            } else {
                lappend untied "$pin off the $spare_clock_port tree"
            }
        } elseif {[$iterm isInputSignal]} {
            incr inputs
            set low 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
                        set low 1
                    }
                }
            }
            if {!$low} {
                lappend untied $pin
            }
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
            if {$net ne "NULL"} {
                lappend connected "$pin on [$net getName]"
            }
        }
    }
}
puts "spare inputs: $inputs and $clocked_flops flop clocks, tied low: [expr {$inputs - [llength $untied]}], clocks on the $spare_clock_port tree: $clocked_flops"
puts "spare outputs: $outputs, open: [expr {$outputs - [llength $connected]}]"
puts "tie cells: $ties, largest fanout $worst_fanout at [expr {$worst_tie eq "" ? "none" : $worst_tie}] (limit $tie_fanout_limit)"
if {[llength $untied] > 0} {
    miss "[llength $untied] spare inputs are not tied low or on the clock: [lrange $untied 0 4]"
}
if {[llength $connected] > 0} {
    miss "[llength $connected] spare outputs are on a net: [lrange $connected 0 4]"
}
if {$over_limit > 0} {
    miss "$over_limit spare tie cells drive over $tie_fanout_limit inputs, $worst_tie drives $worst_fanout"
}
if {$map_given} {
    puts "used spares left out above: $used_spares"
    if {[catch {check_spares $::env(SPARE_MAP)} message]} {
        miss "the used spares are not as mapped, or the unused ones not as inserted: $message"
    }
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
