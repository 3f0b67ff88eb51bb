# Channel widths between the top level's macros

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

stage_banner "channels of $stage"
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Collect the macros of each kind
set partitions {}
set tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $partition_master {lappend partitions [list $inst [lindex [inst_box $inst] 0]]} \
        $table_master {lappend tables [list $inst [lindex [inst_box $inst] 0]]}
}
puts "macros: [llength $partitions] partitions, [llength $tables] tables"
if {[llength $partitions] != 4 || [llength $tables] != 2} {
    fail "four partitions and two tables expected"
}

# Measure the channel between each pair of neighbours in a row, west to east
set misses 0
foreach row [list $partitions $tables] {
    set row [lsort -real -index 1 $row]
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
        set west [lindex $row $i 0]
        set east [lindex $row $i+1 0]
        lassign [inst_box $west] - west_y0 west_x1 west_y1
        lassign [inst_box $east] east_x0 east_y0 - east_y1
        set width [expr {$east_x0 - $west_x1}]
        set facing [expr {min($west_y1, $east_y1) - max($west_y0, $east_y0)}]
        puts [format "channel %-28s | %-28s %7.2f um wide, %8.2f um long" \
            [$west getName] [$east getName] $width $facing]
        if {$width < 0 || $width > $channel_limit || $facing <= 0} {
            puts [format "MISS: the channel between %s and %s is %.2f um wide and %.2f um long, limit %.1f um" \
                [$west getName] [$east getName] $width $facing $channel_limit]
            incr misses
        }
    }
}

stage_banner "result"
if {$misses > 0} {
    puts "channels_top: $misses misses"
    exit 1
}
puts "channels_top: every channel within $channel_limit um"
