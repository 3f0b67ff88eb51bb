# Final stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# Read the routed design as the power recovery left it
stage_banner "read 5_recover"
read_views slow
read_db $build_dir/5_recover.odb

# Check the routing once more before the hand-off
stage_banner "checks"
set markers [route_violation_count]
set faults [route_wiring_faults]
set antennas [check_antennas]
puts "final: $markers markers, $faults wiring faults, $antennas antenna violations"
if {$markers > 0 || $faults > 0 || $antennas > 0} {
    fail "the final database has $markers markers, $faults wiring faults and $antennas antenna violations"
}
check_placement
check_macros
check_supplies

write_stage 6_final

# Merge the layouts of the cells, the kit's macros and the level's blocks into the GDS
stage_banner "GDS"
set gds_files [list $kit_dir/gds/sg13g2_stdcell.gds]
foreach lef [lrange $lef_files 2 end] {
    set master [file rootname [file tail $lef]]
    if {[info exists block_gds($master)]} {
        set gds $block_gds($master)
    } else {
        set gds [file join [file dirname [file dirname $lef]] gds $master.gds]
    }
    if {![file exists $gds]} {
        fail "macro $master has no GDS at $gds"
    }
    lappend gds_files $gds
}
set command [list $::env(PYTHON_EXE) $flow_dir/lib/merge_gds.py \
    --def $build_dir/6_final.def --top $design \
    --tech $kit_dir/sg13g2.lyt --map $kit_dir/sg13g2.map \
    --allow-empty {RM_IHPSG13_\dP_BITKIT_16x2_.*} \
    --out $build_dir/6_final.gds]
foreach lef $lef_files {
    lappend command --lef $lef
}
foreach gds $gds_files {
    lappend command --gds $gds
}
if {[catch {exec {*}$command 2>@1} output]} {
    puts $output
    fail "the GDS merge failed"
}
puts $output
