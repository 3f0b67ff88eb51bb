# Worst paths by unit and by path class

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 1.0}]
set sram_lead [expr {[info exists ::env(SRAM_LEAD)] ? $::env(SRAM_LEAD) : 0.84}]

stage_banner "worst paths of $stage"
read_views slow
read_db $build_dir/$stage.odb
apply_kit_setup
read_constraints $func_sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# Give the SRAM clock pins the planned lead while the clocks are ideal.
# The clock stage builds each SRAM branch to lead the registers by this much, so
# an ideal clock would show every SRAM read a lead short and every SRAM input a
# lead long.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match RM_* [[$inst getMaster] getName]]} {
        lappend srams [$inst getName]
    }
}
set propagated [get_property [get_clocks clk] is_propagated]
if {!$propagated} {
    foreach sram $srams {
        set_clock_latency -[expr {$sram_lead}] [get_pins $sram/A_CLK]
    }
    puts [format "worst paths: %d SRAM clock pins lead the ideal clock by %.2f ns" [llength $srams] $sram_lead]
}

# Name the kind of a path's end: a port, an SRAM, a clock gate or a register
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match RM_* $cell]} {
        return sram
    }
    if {[string match sg13g2_slgcp* $cell]} {
        return gate
    }
    return register
}

# Name the path class from the kinds of its two ends
proc path_class {start_kind end_kind} {
    if {$start_kind eq "port"} { return "input port" }
    if {$end_kind eq "port"} { return "output port" }
    if {$start_kind eq "sram"} { return "SRAM read" }
    if {$end_kind eq "sram"} { return "SRAM input" }
    if {$end_kind eq "gate"} { return "clock gate enable" }
    return "register to register"
}

# Name the unit of a path by the first level of hierarchy of its capturing end, or
# of its launching end for an SRAM read
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return "(port)"
    }
    set name [get_full_name [get_property $pin instance]]
    set parts [split $name .]
    if {[llength $parts] > 2 && [string match digit_stage* [lindex $parts 1]]} {
        return [join [lrange $parts 0 1] .]
    }
    if {[llength $parts] > 2 && [lindex $parts 1] in {u_low u_mid u_high}} {
        return [join [lrange $parts 0 1] .]
    }
    if {[llength $parts] > 1} {
        return [lindex $parts 0]
    }
    return "(top)"
}

# Collect the worst path to each endpoint within the limit
stage_banner "paths"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
puts [format "worst paths: %d endpoints within %.2f ns of slack" [llength $paths] $slack_limit]
if {[llength $paths] == 0} {
    fail "no path within $slack_limit ns"
}

set by_unit [dict create]
set by_class [dict create]
foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set start_kind [pin_kind $start_pin]
    set end_kind [pin_kind $end_pin]
    set class [path_class $start_kind $end_kind]
    set unit [unit_of [expr {$class eq "SRAM read" ? $start_pin : $end_pin}]]
    set text [format "%s -> %s" [get_full_name $start_pin] [get_full_name $end_pin]]
    foreach {table key} [list by_unit [list $unit $class] by_class [list $class]] {
        if {![dict exists [set $table] $key]} {
            dict set $table $key [list $slack $text 0 0 0.0]
        }
        lassign [dict get [set $table] $key] worst worst_text count failing total
        incr count
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        dict set $table $key [list $worst $worst_text $count $failing $total]
    }
}

# Report each table, worst first
proc report_table {title table} {
    puts "\n$title"
    puts [format "%-34s %-22s %9s %8s %8s %9s  %s" unit class worst paths failing tns "worst path"]
    set rows {}
    dict for {key value} $table {
        lappend rows [concat $key $value]
    }
    set width [expr {[llength [lindex $rows 0]] - 5}]
    foreach row [lsort -real -index $width $rows] {
        set key [lrange $row 0 [expr {$width - 1}]]
        lassign [lrange $row $width end] worst text count failing total
        if {[llength $key] == 1} {
            set key [list "" [lindex $key 0]]
        }
        puts [format "%-34s %-22s %9.3f %8d %8d %9.3f  %s" {*}$key $worst $count $failing $total $text]
    }
}
report_table "By unit and path class (slow corner, ns)" $by_unit
report_table "By path class (slow corner, ns)" $by_class

# Show the worst path in full
stage_banner "worst path"
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_wns -digits 3
report_tns -digits 3
