# Top level floorplan

# Outline
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_routing_tracks
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Place the four partitions in a row along the north edge, pins facing south
set partition [find_block u_trk0]
set partition_width [ord::dbu_to_microns [[$partition getMaster] getWidth]]
set partition_height [ord::dbu_to_microns [[$partition getMaster] getHeight]]
set row_width [expr {4 * $partition_width + 3 * $partition_channel}]
set row_x0 [expr {0.5 * ($core_x0 + $core_x1 - $row_width)}]
for {set k 0} {$k < 4} {incr k} {
    place_block u_trk$k R0 [expr {$row_x0 + $k * ($partition_width + $partition_channel)}] \
        [expr {$core_y1 - $partition_height}]
}

# Place the two tables at the south edge between u_trk0 and u_trk1, pins facing north
set table0 [find_block *u_table0*]
set table_width [ord::dbu_to_microns [[$table0 getMaster] getWidth]]
set table_middle [expr {$row_x0 + $partition_width + 0.5 * $partition_channel}]
set table_y [expr {$core_y0 + $table_channel}]
place_block [$table0 getName] MX [expr {$table_middle - 0.5 * $table_gap - $table_width}] $table_y
place_block [[find_block *u_table1*] getName] MX [expr {$table_middle + 0.5 * $table_gap}] $table_y

# Keep each partition's broadcast and return registers in a band directly south of it
set block [ord::get_db_block]
set strip_top [expr {$core_y1 - $partition_height - $macro_halo}]
foreach {partition_name patterns} $lane_patterns {
    lassign [inst_box [find_block $partition_name]] x0 - x1
    set region [odb::dbRegion_create $block ${partition_name}_lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu [expr {$strip_top - $lane_depth}]] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $strip_top]
    set members 0
    foreach inst [$block getInsts] {
        set plain_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain_name]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        fail "no register matches the lane of $partition_name"
    }
    puts "region ${partition_name}_lane: $members registers"
}

# Keep rows clear of the macros, and keep the strip under the tables for
# the bus pins' wires that pass them
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20
lassign [inst_box [find_block *u_table0*]] table_x0 table_y0
lassign [inst_box [find_block *u_table1*]] - - table_x1
create_blockage -region [list [expr {$table_x0 - $macro_halo}] $core_y0 \
    [expr {$table_x1 + $macro_halo}] $table_y0]

# Hold the logic in a band along the tables' pin edge to 30%. The 188 signal
# pins of each table run along that edge, and at 38% in one spot above
# u_table1 the wires along it overflowed by one track.
lassign [inst_box [find_block *u_table0*]] - - - table_y1
create_blockage -region [list [expr {$table_x0 - $macro_halo}] $table_y1 \
    [expr {$table_x1 + $macro_halo}] [expr {$table_y1 + 60.0}]] -max_density 30

# Centre each victim line's bus pins under its partition and the header on
# the die, and stack clocks, resets, ring and scan down the strip's west edge
place_pin_groups $pin_targets $strip_top

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid, with its supply pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 \
    -pitch $strap_pitch_tm1 -offset 10.0 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_tm2 \
    -pitch $strap_pitch_tm2 -offset 10.0 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partition -macro -cells $partition_master
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Cross the tables' upright Metal4 supply pins with Metal5 straps
define_pdn_grid -name table -macro -cells $table_master -starts_with POWER
add_pdn_stripe -grid table -layer Metal5 -width $strap_width_m5 \
    -pitch $strap_pitch_m5 -offset 2.0 -starts_with POWER
add_pdn_connect -grid table -layers {Metal4 Metal5}
add_pdn_connect -grid table -layers {Metal5 TopMetal1}

pdngen
