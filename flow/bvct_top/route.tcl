# Top level routing preparations

# Place an antenna diode on a net near a point, within the strip's rows
proc place_partition_diode {net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode [odb::dbInst_create $block $master partition_diode_$::partition_diodes]
    $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {min($y, $::strip_top - 3.78)}]]
    $diode setPlacementStatus PLACED

    # Lift the trunk's hold on a clock net for the diode alone
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    incr ::partition_diodes
}

# Put a diode beside each partition input and beside each gate that a
# partition drives. The partition's abstract in the database states no
# antenna figures, so the router counts neither the gates behind its inputs
# nor the wire in front of its outputs.
set strip_top [expr {[lindex [inst_box [find_block u_trk0]] 1] - $macro_halo}]
set partition_diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            place_partition_diode $net [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
            continue
        }
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock]} {
                lassign [inst_box $load_inst] x y
                place_partition_diode $net $x $y
            }
        }
    }
}
global_connect
detailed_placement
puts "partition diodes: $partition_diodes"

# Block TopMetal2 for 3 um beside each supply strap wider than 5 um. The kit
# wants 5 um between TopMetal2 lines where one of them is wider than 5 um and
# they run side by side for over 50 um, and the router keeps only the layer's
# 2 um from a blockage.
set strap_keep_out 3.0
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set keep_outs 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal2} {
                continue
            }
            set width [ord::dbu_to_microns [expr {min([$sbox getDX], [$sbox getDY])}]]
            if {$width <= 5.0} {
                continue
            }
            set margin [ord::microns_to_dbu $strap_keep_out]
            odb::dbObstruction_create $block $top_metal2 \
                [expr {max([$die xMin], [$sbox xMin] - $margin)}] [expr {max([$die yMin], [$sbox yMin] - $margin)}] \
                [expr {min([$die xMax], [$sbox xMax] + $margin)}] [expr {min([$die yMax], [$sbox yMax] + $margin)}]
            incr keep_outs
        }
    }
}
puts "TopMetal2 keep-outs: $keep_outs straps wider than 5 um, $strap_keep_out um each side"
