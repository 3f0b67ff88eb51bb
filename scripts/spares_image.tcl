# Layout picture with the spare cells marked

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]
set image $::env(IMAGE)
file delete $image

foreach lef $lef_files {
    read_lef $lef
}
read_def $build_dir/$stage.def

# Count the spare cells, and stop where there are none to mark
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
}
if {$spares == 0} {
    fail "$stage has no cells named spare_*"
}
puts "spare cells: $spares"

# Frame the rows, where the spares lie
set block [ord::get_db_block]
set frame [[lindex [$block getRows] 0] getBBox]
set x0 [$frame xMin]
set y0 [$frame yMin]
set x1 [$frame xMax]
set y1 [$frame yMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set area [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]
set resolution [expr {max([ord::dbu_to_microns [expr {$x1 - $x0}]], [ord::dbu_to_microns [expr {$y1 - $y0}]]) / 1600.0}]

# Highlight the spares over the cells, macros and pins, without the wires. Highlights need the
# GUI, which draws the picture and closes again.
gui::show {
    set ::highlighted [select -type Inst -name spare_* -highlight 1]
    save_image -area $::area -resolution $::resolution \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option {Rows/CoreSite false} \
        $::image
} false
if {$highlighted != $spares} {
    fail "$highlighted of $spares spare cells highlighted"
}

if {![file exists $image]} {
    fail "no picture written to $image"
}
puts "wrote $image"
