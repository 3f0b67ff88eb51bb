# Spare cell clusters

# The clock leaf procs walk the tree with the scan library's procs
source [file join [file dirname [info script]] scan.tcl]

# Cluster content: kind, cell and count, in layout order
set spare_kinds {
    flop  sg13g2_sdfrbpq_1 1
    mux   sg13g2_mux2_1    2
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    2
    inv   sg13g2_inv_2     2
    nand3 sg13g2_nand3_1   1
    aoi21 sg13g2_a21oi_1   1
    oai21 sg13g2_o21ai_1   1
}
set spare_tie_master sg13g2_tielo
set spare_clock_port clk
set spare_leaf_cell sg13g2_buf_2
set spare_clock_pin CLK
set spare_tie_fanout 8
set spare_cluster_width 19.2

# List a cluster's gates as name and cell
proc spare_gates {} {
    set gates {}
    foreach {kind master count} $::spare_kinds {
        for {set k 0} {$k < $count} {incr k} {
            lappend gates [list $kind$k $master]
        }
    }
    return $gates
}

# List the data input pins of a cell, supplies and clock left out
proc spare_inputs {master_name} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne $::spare_clock_pin} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Share the gates' inputs among tie cells, the fanout limit to each, and
# return a list of gate and pin lists, one list a tie cell
proc spare_tie_loads {} {
    set ties {}
    set loads {}
    foreach gate [spare_gates] {
        lassign $gate name master
        foreach pin [spare_inputs $master] {
            lappend loads [list $name $pin]
            if {[llength $loads] == $::spare_tie_fanout} {
                lappend ties $loads
                set loads {}
            }
        }
    }
    if {[llength $loads] > 0} {
        lappend ties $loads
    }
    return $ties
}

# Lay a cluster out in rows of the cluster width, each tie cell behind the
# last gate it feeds, and return name, cell, x offset and row of each cell
proc spare_layout {} {
    set order {}
    set ties [spare_tie_loads]
    foreach gate [spare_gates] {
        lappend order $gate
        for {set k 0} {$k < [llength $ties]} {incr k} {
            if {[lindex $ties $k end 0] eq [lindex $gate 0]} {
                lappend order [list tie$k $::spare_tie_master]
            }
        }
    }
    set limit [ord::microns_to_dbu $::spare_cluster_width]
    set layout {}
    set x 0
    set row 0
    foreach cell $order {
        lassign $cell name master
        set width [[[ord::get_db] findMaster $master] getWidth]
        if {$x > 0 && $x + $width > $limit} {
            set x 0
            incr row
        }
        lappend layout [list $name $master $x $row]
        incr x $width
    }
    return $layout
}

# Return a database box as a list of its corners
proc box_corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Return the boxes that no cluster may touch. Regions count too, because
# the legalizer moves every cell that is not a member out of a region.
proc spare_keep_outs {} {
    set block [ord::get_db_block]
    set default_halo [ord::microns_to_dbu $::macro_halo]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_corners [$inst getBBox]] x0 y0 x1 y1
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            set margins [lrepeat 4 $default_halo]
        } else {
            set margins [box_corners $halo]
        }
        lassign $margins left bottom right top
        lappend boxes [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [box_corners [$blockage getBBox]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [box_corners $box]
        }
    }
    return $boxes
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Return the orientation of the row that covers x0 to x1 at height y, or
# nothing where no row does
proc spare_row_orient {y x0 x1} {
    if {![dict exists $::spare_rows $y]} {
        return ""
    }
    foreach span [dict get $::spare_rows $y] {
        lassign $span row_x0 row_x1 orient
        if {$row_x0 <= $x0 && $x1 <= $row_x1} {
            return $orient
        }
    }
    return ""
}

# Make cluster number at a lower left corner, with its cells on the rows,
# tie nets wired, the flop on the clock and every cell but the flop kept
# from repair
proc make_spare_cluster {number x y} {
    set block [ord::get_db_block]
    set prefix spare_c$number
    foreach cell $::spare_layout {
        lassign $cell name master dx row
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$name]
        set row_y [expr {$y + $row * $::spare_row_height}]
        $inst setOrient [spare_row_orient $row_y [expr {$x + $dx}] [expr {$x + $dx + 1}]]
        $inst setLocation [expr {$x + $dx}] $row_y
        $inst setPlacementStatus PLACED
    }

    # Tie every input low
    set kept {}
    set nets {}
    set k 0
    foreach loads [spare_tie_loads] {
        set tie [$block findInst ${prefix}_tie$k]
        set net [odb::dbNet_create $block ${prefix}_tie${k}_net]
        [$tie getFirstOutput] connect $net
        foreach load $loads {
            lassign $load name pin
            [[$block findInst ${prefix}_$name] findITerm $pin] connect $net
        }
        lappend kept ${prefix}_tie$k
        lappend nets ${prefix}_tie${k}_net
        incr k
    }
    foreach gate [spare_gates] {
        if {![string match flop* [lindex $gate 0]]} {
            lappend kept ${prefix}_[lindex $gate 0]
        }
    }

    # Clock the flop, so that the tree builds a leaf beside the cluster and a
    # change can use the flop without a clock edit. Its data and reset inputs
    # stay tied low.
    set clock_net [[$block findBTerm $::spare_clock_port] getNet]
    foreach gate [spare_gates] {
        set pin [[$block findInst ${prefix}_[lindex $gate 0]] findITerm $::spare_clock_pin]
        if {$pin ne "NULL"} {
            $pin connect $clock_net
        }
    }

    # Keep repair off the gates, ties and tie nets. The flop stays free,
    # because a dont_touch flop has been seen to stop the tree builder (ODB-0370).
    set_dont_touch [get_cells $kept]
    set_dont_touch [get_nets $nets]
}

# Return why a cluster with its lower left corner at x and y cannot stand
# there, or an empty string if it lies on rows clear of every keep-out
proc spare_place_fault {x y width height keep_outs} {
    for {set row_y $y} {$row_y < $y + $height} {incr row_y $::spare_row_height} {
        if {[spare_row_orient $row_y $x [expr {$x + $width}]] eq ""} {
            return "off the rows"
        }
    }
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    foreach keep_out $keep_outs {
        if {[boxes_overlap $box $keep_out]} {
            return "in a keep-out"
        }
    }
    return ""
}

# Place a cluster on each point of a grid over the rows that has room for it
proc insert_spares {} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    if {[llength $rows] == 0} {
        fail "no rows for spare cells"
    }
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set ::spare_row_height [$site getHeight]

    # Map the rows by height, and find their extent
    set ::spare_rows [dict create]
    lassign [box_corners [[lindex $rows 0] getBBox]] x_min y_min x_max y_max
    foreach row $rows {
        lassign [box_corners [$row getBBox]] x0 y0 x1 y1
        dict lappend ::spare_rows $y0 [list $x0 $x1 [$row getOrient]]
        set x_min [expr {min($x_min, $x0)}]
        set y_min [expr {min($y_min, $y0)}]
        set x_max [expr {max($x_max, $x1)}]
        set y_max [expr {max($y_max, $y1)}]
    }

    # Size one cluster
    set ::spare_layout [spare_layout]
    set width 0
    set height 0
    foreach cell $::spare_layout {
        lassign $cell name master dx row
        set width [expr {max($width, $dx + [[[ord::get_db] findMaster $master] getWidth])}]
        set height [expr {max($height, ($row + 1) * $::spare_row_height)}]
    }

    # Centre the grid on the rows' extent
    set pitch [ord::microns_to_dbu $::spare_pitch]
    set columns [expr {max(1, ($x_max - $x_min) / $pitch)}]
    set lines [expr {max(1, ($y_max - $y_min) / $pitch)}]
    set x_first [expr {$x_min + (($x_max - $x_min) - ($columns - 1) * $pitch) / 2}]
    set y_first [expr {$y_min + (($y_max - $y_min) - ($lines - 1) * $pitch) / 2}]
    puts [format "spare grid: %d x %d points at %.1f um pitch from %.1f %.1f" $columns $lines \
        $::spare_pitch [ord::dbu_to_microns $x_first] [ord::dbu_to_microns $y_first]]

    # Put a cluster on each point where it lies on rows clear of every keep-out
    set keep_outs [spare_keep_outs]
    set slide [expr {[info exists ::spare_slide] ? [ord::microns_to_dbu $::spare_slide] : 0}]
    set number 0
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set grid_x [expr {$x_first + $i * $pitch}]
            set grid_y [expr {$y_first + $j * $pitch}]
            set x [expr {$x_min + (($grid_x - $width / 2 - $x_min) / $site_width) * $site_width}]
            set y [expr {$y_min + round(double($grid_y - $height / 2 - $y_min) / $::spare_row_height) * $::spare_row_height}]
            set point [format "%.1f %.1f" [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y]]
            set fault [spare_place_fault $x $y $width $height $keep_outs]
            if {$fault ne ""} {
                # Slide a point that a macro takes along its line, where the level allows it
                set slid ""
                for {set step $site_width} {$step <= $slide} {incr step $site_width} {
                    foreach shifted [list [expr {$x + $step}] [expr {$x - $step}]] {
                        if {$slid eq "" && [spare_place_fault $shifted $y $width $height $keep_outs] eq ""} {
                            set slid $shifted
                        }
                    }
                    if {$slid ne ""} {
                        break
                    }
                }
                if {$slid eq ""} {
                    puts "spare point $point: $fault"
                    continue
                }
                puts [format "spare point %s: %s, slid %.1f um along its line" $point $fault \
                    [ord::dbu_to_microns [expr {$slid - $x}]]]
                set x $slid
            }

            make_spare_cluster $number $x $y
            puts [format "spare cluster %2d at %s" $number $point]
            incr number
        }
    }
    if {$number == 0} {
        fail "no grid point has room for a spare cluster"
    }

    # Record the count for the later stages' checks
    odb::dbIntProperty_create $block spare_clusters $number
    global_connect
    puts "spares: $number clusters inserted"
}

# Return the area in square microns of the union of boxes, clipped to the core
proc spare_union_area {boxes} {
    lassign [box_corners [[ord::get_db_block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set clipped {}
    set xs [list $core_x0 $core_x1]
    set ys [list $core_y0 $core_y1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $core_x0)}]
        set y0 [expr {max($y0, $core_y0)}]
        set x1 [expr {min($x1, $core_x1)}]
        set y1 [expr {min($y1, $core_y1)}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend clipped [list $x0 $y0 $x1 $y1]
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
            foreach box $clipped {
                if {[boxes_overlap $cell $box]} {
                    set area [expr {$area + [ord::dbu_to_microns [expr {[lindex $cell 2] - [lindex $cell 0]}]]
                        * [ord::dbu_to_microns [expr {[lindex $cell 3] - [lindex $cell 1]}]]}]
                    break
                }
            }
        }
    }
    return $area
}

# Report the clusters, their cells by kind, and the utilization of the core
# less the macros and their halos with and without the spares
proc report_spares {} {
    set block [ord::get_db_block]
    set kinds [join [concat [lmap {kind master count} $::spare_kinds {set kind}] tie] |]
    set cell_area 0.0
    set spare_area 0.0
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [regexp {fill|decap} [$master getName]]} {
            continue
        }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp "^spare_c\\d+_($kinds)\\d+\$" [$inst getName] -> kind]} {
            dict incr counts "$kind [$master getName]"
            set spare_area [expr {$spare_area + $area}]
        }
    }
    set halos {}
    set default_halo [ord::microns_to_dbu $::macro_halo]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [box_corners [$inst getBBox]] x0 y0 x1 y1
            lappend halos [list [expr {$x0 - $default_halo}] [expr {$y0 - $default_halo}] \
                [expr {$x1 + $default_halo}] [expr {$y1 + $default_halo}]]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core getDX]] * [ord::dbu_to_microns [$core getDY]]}]
    set free_area [expr {$core_area - [spare_union_area $halos]}]

    set clusters [[odb::dbIntProperty_find $block spare_clusters] getValue]
    puts "spares: $clusters clusters"
    foreach {kind master -} [concat $::spare_kinds tie $::spare_tie_master 0] {
        set count [expr {[dict exists $counts "$kind $master"] ? [dict get $counts "$kind $master"] : 0}]
        puts [format "  %-6s %-18s %5d" $kind $master $count]
    }
    puts [format "spares: %d cells, %.0f um2" [tcl::mathop::+ {*}[dict values $counts]] $spare_area]
    puts [format "utilization: %.1f %% with the spares, %.1f %% without, of %.0f um2 free of macros and halos" \
        [expr {100.0 * $cell_area / $free_area}] [expr {100.0 * ($cell_area - $spare_area) / $free_area}] $free_area]
}

# Read a spare map, one used spare a line (instance, kind, the register or
# gate it implements, then PIN=NET for every signal pin), and return a dict
# from each instance to its kind, target and pin nets. Stop on a line that
# does not parse, an unknown spare or pin, or a pin left out.
proc read_spare_map {file} {
    if {![file readable $file]} {
        fail "spare map $file is missing"
    }
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle

    # Look instances up only where a database is loaded
    set block [ord::get_db_block]
    set clusters ""
    if {$block ne "NULL" && $block ne ""} {
        set property [odb::dbIntProperty_find $block spare_clusters]
        if {$property ne "NULL"} {
            set clusters [$property getValue]
        }
    }

    set map [dict create]
    set faults 0
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set where "spare map line $number"
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] < 4} {
            puts "$where does not parse: $line"
            incr faults
            continue
        }
        lassign $words name kind target

        # Check the instance against the kind and the mix
        set master ""
        foreach {mix_kind mix_master count} $::spare_kinds {
            if {$mix_kind eq $kind} {
                set master $mix_master
                set limit $count
            }
        }
        if {$master eq ""} {
            puts "$where: unknown kind $kind"
            incr faults
            continue
        }
        if {![regexp "^spare_c(\\d+)_${kind}(\\d+)\$" $name -> cluster index] || $index >= $limit
            || ($clusters ne "" && $cluster >= $clusters)
            || ($block ne "NULL" && $block ne "" && [$block findInst $name] eq "NULL")} {
            puts "$where: unknown spare $name of kind $kind"
            incr faults
            continue
        }
        if {[dict exists $map $name]} {
            puts "$where: $name is mapped twice"
            incr faults
            continue
        }

        # Check the pins against the cell's signal pins
        set pins [dict create]
        set parsed 1
        foreach word [lrange $words 3 end] {
            if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(\S+)$} $word -> pin net]} {
                puts "$where does not parse at $word"
                set parsed 0
            } elseif {[dict exists $pins $pin]} {
                puts "$where: $name/$pin is listed twice"
                set parsed 0
            } else {
                dict set pins $pin $net
            }
        }
        set expected {}
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                lappend expected [$mterm getName]
            }
        }
        set unknown {}
        foreach pin [dict keys $pins] {
            if {$pin ni $expected} {
                lappend unknown $pin
            }
        }
        set missing {}
        foreach pin $expected {
            if {![dict exists $pins $pin]} {
                lappend missing $pin
            }
        }
        if {[llength $unknown] > 0} {
            puts "$where: $master has no pin [join $unknown {, }]"
            set parsed 0
        }
        if {[llength $missing] > 0} {
            puts "$where: $name leaves out [join $missing {, }]"
            set parsed 0
        }
        if {!$parsed} {
            incr faults
            continue
        }
        dict set map $name [dict create kind $kind target $target pins $pins]
    }
    if {$faults > 0} {
        fail "$faults faults in spare map $file"
    }
    puts "spare map $file: [dict size $map] used spares"
    return $map
}

# Stop unless every cluster holds its cells as inserted: each cell present
# with its master, every input on a tie net of its cluster, every output
# open, each tie net driven by its own tie cell within the fanout limit, and
# dont_touch where it was set. With a spare map, a used spare must keep its
# master and place, lose dont_touch and have each pin on exactly its mapped
# net, and a tie net may lose the pins that the map moves off it, never gain.
proc check_spares {{map_file ""}} {
    set block [ord::get_db_block]
    set property [odb::dbIntProperty_find $block spare_clusters]
    if {$property eq "NULL"} {
        fail "the database records no spare clusters"
    }
    set clusters [$property getValue]
    set used [dict create]
    if {$map_file ne ""} {
        set used [read_spare_map $map_file]
    }
    set ties [spare_tie_loads]
    set clock_nets [lmap net [buffered_nets [[$block findBTerm $::spare_clock_port] getNet]] {$net getName}]
    set faults 0
    set cells 0
    set tie_nets 0
    set largest_fanout 0
    for {set number 0} {$number < $clusters} {incr number} {
        set prefix spare_c$number

        # Gates
        foreach gate [spare_gates] {
            lassign $gate name master
            set inst [$block findInst ${prefix}_$name]
            if {$inst eq "NULL"} {
                puts "spare ${prefix}_$name is missing"
                incr faults
                continue
            }
            incr cells
            if {[[$inst getMaster] getName] ne $master} {
                puts "spare ${prefix}_$name is [[$inst getMaster] getName], not $master"
                incr faults
            }
            if {![$inst isPlaced]} {
                puts "spare ${prefix}_$name is not placed"
                incr faults
            }

            # Hold a used spare to its map
            if {[dict exists $used ${prefix}_$name]} {
                if {[$inst isDoNotTouch]} {
                    puts "used spare ${prefix}_$name still has dont_touch"
                    incr faults
                }
                dict for {pin mapped} [dict get $used ${prefix}_$name pins] {
                    set iterm [$inst findITerm $pin]
                    if {$iterm eq "NULL"} {
                        puts "used spare ${prefix}_$name has no pin $pin"
                        incr faults
                        continue
                    }
                    set net [$iterm getNet]
                    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                    if {$net_name ne $mapped} {
                        puts "used spare ${prefix}_$name/$pin is on $net_name, not $mapped"
                        incr faults
                    }
                }
                continue
            }

            if {[$inst isDoNotTouch] == [string match flop* $name]} {
                puts "spare ${prefix}_$name has dont_touch [$inst isDoNotTouch]"
                incr faults
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
                    puts "spare ${prefix}_$name/[$mterm getName] drives $net_name"
                    incr faults
                }
                if {[$mterm getIoType] eq "INPUT" && [$mterm getName] eq $::spare_clock_pin} {
                    if {$net_name ni $clock_nets} {
                        puts "spare ${prefix}_$name/[$mterm getName] is on $net_name, off the $::spare_clock_port tree"
                        incr faults
                    }
                } elseif {[$mterm getIoType] eq "INPUT" && ![string match ${prefix}_tie*_net $net_name]} {
                    puts "spare ${prefix}_$name/[$mterm getName] is on $net_name"
                    incr faults
                }
            }
        }

        # Tie cells and their nets
        for {set k 0} {$k < [llength $ties]} {incr k} {
            set inst [$block findInst ${prefix}_tie$k]
            set net [$block findNet ${prefix}_tie${k}_net]
            if {$inst eq "NULL" || $net eq "NULL"} {
                puts "spare ${prefix}_tie$k or its net is missing"
                incr faults
                continue
            }
            incr cells
            incr tie_nets
            if {[[$inst getMaster] getName] ne $::spare_tie_master || ![$inst isDoNotTouch] || ![$net isDoNotTouch]} {
                puts "spare ${prefix}_tie$k is [[$inst getMaster] getName] with dont_touch [$inst isDoNotTouch], net [$net isDoNotTouch]"
                incr faults
            }

            # Drop the loads that the map moves off this net
            set expected {}
            foreach load [lindex $ties $k] {
                lassign $load name pin
                if {[dict exists $used ${prefix}_$name]
                    && [dict get $used ${prefix}_$name pins $pin] ne [$net getName]} {
                    continue
                }
                lappend expected ${prefix}_$name/$pin
            }
            set expected [lsort $expected]
            set found {}
            set drivers {}
            foreach iterm [$net getITerms] {
                set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    lappend drivers $pin
                } else {
                    lappend found $pin
                }
            }
            if {$drivers ne [list ${prefix}_tie$k/[[[$inst getFirstOutput] getMTerm] getName]]
                || [lsort $found] ne $expected || [llength [$net getBTerms]] > 0} {
                puts "spare net ${prefix}_tie${k}_net has drivers {$drivers} and loads {[lsort $found]}"
                incr faults
            }
            set largest_fanout [expr {max($largest_fanout, [llength $found])}]
        }
    }

    # No other cell may carry a spare's name
    set named 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr named
        }
    }
    if {$named != $cells} {
        puts "[expr {$named - $cells}] more cells are named spare_*"
        incr faults
    }
    if {$largest_fanout > $::spare_tie_fanout} {
        puts "a spare tie net drives more than $::spare_tie_fanout pins"
        incr faults
    }
    puts "spares: $clusters clusters, $cells cells, $tie_nets tie nets, largest tie fanout $largest_fanout"
    if {$faults > 0} {
        fail "$faults spare faults"
    }
    if {$map_file eq ""} {
        puts "spares: every cluster as inserted"
    } else {
        puts "spares: [dict size $used] used as mapped, every other cell as inserted"
    }
}

# Return the centre of each spare cluster as a list of cluster, x and y in um
proc spare_cluster_centres {} {
    set block [ord::get_db_block]
    set sums [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
            lassign [inst_center $inst] x y
            dict lappend sums $cluster [list $x $y]
        }
    }
    set centres {}
    foreach cluster [lsort -integer [dict keys $sums]] {
        set points [dict get $sums $cluster]
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        lappend centres [list $cluster [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    return $centres
}

# Return the leaves of a clock port's ungated tree as a list of net, driver,
# x and y of the driver in um, and the count of pins the net drives. A leaf is
# a tree net that reaches the clock pin of a register.
proc clock_leaves {clock_port} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [lrange [buffered_nets [[$block findBTerm $clock_port] getNet]] 1 end] {
        set loads 0
        set registers 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
                set master [[$iterm getInst] getMaster]
                if {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
                    incr registers
                }
            }
        }
        if {$registers == 0 || $driver eq ""} {
            continue
        }
        lassign [inst_center $driver] x y
        lappend leaves [list [$net getName] [$driver getName] $x $y $loads]
    }
    return $leaves
}

# Return, for each spare cluster, the nearest leaf within reach that has room
# for two more sinks under the fanout limit, or else the nearest leaf, as a
# list of cluster, net, distance in um, pins driven and whether it has room
proc spare_leaf_room {clock_port limit reach} {
    set leaves [clock_leaves $clock_port]
    set rows {}
    foreach centre [spare_cluster_centres] {
        lassign $centre cluster cx cy
        set best_room {}
        set best_any {}
        foreach leaf $leaves {
            lassign $leaf net driver x y loads
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$best_any eq "" || $distance < [lindex $best_any 1]} {
                set best_any [list $net $distance $loads]
            }
            if {$loads <= $limit - 2 && $distance <= $reach} {
                if {$best_room eq "" || $distance < [lindex $best_room 1]} {
                    set best_room [list $net $distance $loads]
                }
            }
        }
        if {$best_room ne ""} {
            lappend rows [concat $cluster $best_room 1]
        } elseif {$best_any ne ""} {
            lappend rows [concat $cluster $best_any 0]
        } else {
            lappend rows [list $cluster "" 0.0 0 0]
        }
    }
    return $rows
}

# Bring a leaf to each spare cluster that the tree left without one with room
# within reach. A leaf that drives this cluster's spare flops alone has its
# driver moved to them, and any other leaf gets a buffer at the cluster for
# the spare flops. Spare flops lie outside every skew and arrival measure, so
# no register's clock changes. A move can take a leaf from a neighbour, so
# the clusters are looked at again until none lacks one. Return the count of
# changes.
proc pull_spare_leaves {clock_port limit reach} {
    set block [ord::get_db_block]
    set changes 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach row [spare_leaf_room $clock_port $limit $reach] {
            lassign $row cluster net distance loads room
            if {$room} {
                continue
            }
            set flops {}
            foreach inst [$block getInsts] {
                if {[regexp "^spare_c${cluster}_" [$inst getName]] && [[$inst getMaster] isSequential]} {
                    lappend flops $inst
                }
            }
            if {[llength $flops] == 0} {
                continue
            }
            set flop [lindex $flops 0]
            set leaf [[$flop findITerm $::spare_clock_pin] getNet]
            set driver ""
            set others 0
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[$iterm isInputSignal] && [lsearch -exact $flops [$iterm getInst]] < 0} {
                    incr others
                }
            }
            lassign [$flop getLocation] x y
            if {$driver ne "" && $others == 0} {
                $driver setLocation $x $y
                $driver setPlacementStatus PLACED
                puts "spare cluster $cluster: moved leaf driver [$driver getName] to [$flop getName]"
            } else {
                set pins [lmap inst $flops {format %s/%s [$inst getName] $::spare_clock_pin}]
                set buffer [insert_buffer -buffer_cell $::spare_leaf_cell -load_pins $pins \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clock_spare_leaf_c${cluster} -net_name clock_spare_leaf_c${cluster}]
                puts "spare cluster $cluster: new leaf [get_full_name $buffer] for [llength $flops] spare flops"
            }
            incr moved
        }
        if {$moved == 0} {
            break
        }
        incr changes $moved
        legalize_around_spares
    }
    return $changes
}

# Legalize moved and new cells, with the spare cells kept where they stand
proc legalize_around_spares {} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_c* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend spares $inst
            $inst setPlacementStatus FIRM
        }
    }
    detailed_placement
    foreach inst $spares {
        $inst setPlacementStatus PLACED
    }
}

# Report the leaf beside each spare cluster, and stop unless each has room for
# two more sinks under the fanout limit of 8 within 100 um of the cluster's centre
proc check_spare_leaf_room {} {
    set misses 0
    foreach row [spare_leaf_room $::spare_clock_port 8 100.0] {
        lassign $row cluster net distance loads room
        puts [format "spare cluster %2d: leaf %-26s %6.1f um away, %d of 8 pins%s" \
            $cluster $net $distance $loads [expr {$room ? "" : ", no room within 100 um"}]]
        if {!$room} {
            incr misses
        }
    }
    if {$misses > 0} {
        fail "$misses spare clusters have no $::spare_clock_port leaf with room for two sinks within 100 um"
    }
}
