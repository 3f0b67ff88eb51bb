# Tracker partition floorplan

# Outline
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_routing_tracks
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Place bank 0 along the north edge, pins facing south
set bank0 [find_block *u_bank0*]
set bank_width [ord::dbu_to_microns [[$bank0 getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank0 getMaster] getHeight]]
place_block [$bank0 getName] R0 \
    [expr {0.5 * ($core_x0 + $core_x1 - $bank_width)}] [expr {$core_y1 - $bank_height}]

# Stand banks 1 and 2 on end at the west and east edges, pins facing inwards
set side_top [expr {[lindex [inst_box $bank0] 1] - $bank_band}]
set side_bottom [expr {$side_top - $bank_width}]
set bank1 [place_block [[find_block *u_bank1*] getName] R90 $core_x0 $side_bottom]
set bank2 [place_block [[find_block *u_bank2*] getName] R270 \
    [expr {$core_x1 - $bank_height}] $side_bottom]

# Keep rows clear of the banks
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# Place all pins on the south edge in port order
place_pin_groups $pin_targets

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find where the short VDD! pins of a side bank lie across the die
proc short_supply_span {inst} {
    set transform [$inst getTransform]
    set span {}
    set full_length [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    foreach mpin [[[$inst getMaster] findMTerm VDD!] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "Metal4"} {
                continue
            }
            set box [$shape getBox]
            $transform apply $box
            set x0 [ord::dbu_to_microns [$box xMin]]
            set x1 [ord::dbu_to_microns [$box xMax]]
            if {$x1 - $x0 < 0.5 * $full_length} {
                lappend span $x0 $x1
            }
        }
    }
    set span [lsort -real $span]
    return [list [lindex $span 0] [lindex $span end]]
}

# Pitch the TopMetal1 straps so that a VDD strap crosses the short
# VDD! pins of each side bank. These pins end 39 um in from the bank's
# pin edge, and a strap that misses them leaves them to the bank's own
# internal connection.
lassign [short_supply_span $bank1] x0 x1
set west_target [expr {0.5 * ($x0 + $x1)}]
lassign [short_supply_span $bank2] x0 x1
set east_target [expr {0.5 * ($x0 + $x1)}]
set strap_count [expr {max(1, round(($east_target - $west_target) / $strap_pitch_tm1))}]
set tm1_pitch [snap [expr {($east_target - $west_target) / $strap_count}] 0.01]
set tm1_offset [snap [expr {fmod($west_target - 0.5 * $strap_width_tm1 - $core_x0, $tm1_pitch)}] 0.01]
puts [format "TopMetal1 straps: pitch %.2f, offset %.2f, VDD over %.1f and %.1f" \
    $tm1_pitch $tm1_offset $west_target $east_target]

# Build the standard-cell grid, with its supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 \
    -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross bank 0's upright Metal4 supply pins with Metal5 straps
define_pdn_grid -name bank_north -macro -cells $bank_master -orient R0 -starts_with POWER
add_pdn_stripe -grid bank_north -layer Metal5 -width $strap_width_m5 \
    -pitch $strap_pitch_m5 -offset 2.0 -starts_with POWER
add_pdn_connect -grid bank_north -layers {Metal4 Metal5}
add_pdn_connect -grid bank_north -layers {Metal5 TopMetal1}

# Join the side banks' east-west Metal4 supply pins straight to TopMetal1
define_pdn_grid -name bank_side -macro -cells $bank_master -orient {R90 R270}
add_pdn_connect -grid bank_side -layers {Metal4 TopMetal1}

pdngen
