# Layout picture of a level

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]
set image $::env(IMAGE)

foreach lef $lef_files {
    read_lef $lef
}
read_def $build_dir/$stage.def

# Show cells, macros and pins, and leave out the rows and supply straps that cover them
set width [expr {min(1000, round(600 * $die_width / $die_height))}]
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Rows/CoreSite false} \
    $image
puts "wrote $image"
