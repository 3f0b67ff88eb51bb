# Macro pin access and supply check

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]

set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}

stage_banner "check access on $stage"
read_views slow
read_db $build_dir/$stage.odb
apply_kit_setup
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Route globally with the routing stage's layer adjustments
stage_banner "global route"
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report $build_dir/${stage}_congestion.rpt
file delete $report
with_output_to_variable route_log {
    global_route -allow_congestion -congestion_report_file $report
}
puts $route_log
set overflow 0
regexp {exceed the adjusted capacity by (\d+) tracks} $route_log -> overflow
puts "global route: $overflow tracks of overflow left"
if {$overflow > 0} {
    miss "global route leaves $overflow tracks of overflow"
}

# Count the overflowing places within 50 um of each macro
set near_count [dict create]
if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach {- x0 y0 x1 y1} [regexp -all -inline {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
        foreach inst $macros {
            lassign [inst_box $inst] mx0 my0 mx1 my1
            if {$x0 < $mx1 + 50 && $x1 > $mx0 - 50 && $y0 < $my1 + 50 && $y1 > $my0 - 50} {
                dict incr near_count [$inst getName]
            }
        }
    }
}

# Find access to every pin, and stop on a pin without any
stage_banner "pin access"
pin_access

# Check that global routes reach each macro's connected signal pins
stage_banner "macro signal pins"
foreach inst $macros {
    set name [$inst getName]
    set pins 0
    set reached 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr pins
        set pin [$iterm getBBox]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin]
                && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
                incr reached
                break
            }
        }
    }
    set near [expr {[dict exists $near_count $name] ? [dict get $near_count $name] : 0}]
    puts [format "macro %-24s %4d signal pins, %4d reached by routes, %d overflowing places within 50 um" $name $pins $reached $near]
    if {$reached < $pins} {
        miss "[expr {$pins - $reached}] signal pins of $name have no route"
    }
    if {$near > 0} {
        miss "$near overflowing places near $name"
    }
}

# Check that the grid's vias land on every supply pin of each macro
stage_banner "macro supply pins"
set supply_faults [count_macro_supply_faults]
if {$supply_faults > 0} {
    miss "$supply_faults macro supply pins without a grid via"
}

# Route in detail as a trial, and count the rule faults left near each macro
stage_banner "detailed route trial"
set drc_report $build_dir/${stage}_drc.rpt
file delete $drc_report
set route_log [route_detailed_within 1800 -output_drc $drc_report]
puts $route_log
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
if {$violations eq ""} {
    set violations 0
}
puts "detailed route: $violations violations left"
if {$violations > 0} {
    miss "the detailed route trial leaves $violations violations"
}
set near_faults [dict create]
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    foreach {- x0 y0 x1 y1} [regexp -all -inline {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
        foreach inst $macros {
            lassign [inst_box $inst] mx0 my0 mx1 my1
            if {$x0 < $mx1 + 50 && $x1 > $mx0 - 50 && $y0 < $my1 + 50 && $y1 > $my0 - 50} {
                dict incr near_faults [$inst getName]
            }
        }
    }
}
foreach inst $macros {
    set name [$inst getName]
    set count [expr {[dict exists $near_faults $name] ? [dict get $near_faults $name] : 0}]
    puts [format "macro %-24s %d routing faults within 50 um" $name $count]
    if {$count > 0} {
        miss "$count routing faults near $name"
    }
}

# Check the grid's connectivity
stage_banner "grid"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
        puts "grid: [$net getName] connected"
    }
}

stage_banner "result"
if {$misses > 0} {
    puts "check_access: $misses misses"
    exit 1
}
puts "check_access: every macro pin reached, every supply pin on the grid"
