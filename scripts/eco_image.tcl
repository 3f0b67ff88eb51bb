# Layout picture of a metal-only change

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set image $::env(IMAGE)
set map_file $::env(SPARE_MAP)
file delete $image

foreach lef $lef_files {
    read_lef $lef
}
read_def $build_dir/6_final.def
set block [ord::get_db_block]

# Read the used spares from the map
set used {}
set handle [open $map_file]
while {[gets $handle line] >= 0} {
    if {![string match #* $line] && [string trim $line] ne ""} {
        lappend used [lindex $line 0]
    }
}
close $handle
if {[llength $used] == 0} {
    fail "the map names no used spare"
}

# Frame the used spares with a margin
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [ord::microns_to_dbu 40.0]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    {ord::dbu_to_microns $value}]
set resolution [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1]) / 1600.0}]
puts "used spares: [llength $used], framed in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Highlight the used spares and the change's new nets over the cells and pins
gui::show {
    set ::marked 0
    foreach name $::used {
        incr ::marked [select -type Inst -name $name -highlight 1]
    }
    select -type Net -name eco_* -highlight 2
    select -type Net -name u_registers.last_order_error* -highlight 2
    save_image -area $::area -resolution $::resolution \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option {Rows/CoreSite false} \
        $::image
} false
if {$marked != [llength $used]} {
    fail "$marked of [llength $used] used spares highlighted"
}
if {![file exists $image]} {
    fail "no picture written to $image"
}
puts "wrote $image"
