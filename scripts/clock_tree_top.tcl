# Top level clock tree measurement

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] .. flow lib spares.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Limits at each corner. The trees were built to 0.15 ns of skew, and the
# router may add a little. The partitions' registers, at their clock pin's
# arrival plus the insertion delay of their timing view, are balanced against
# the broadcast and return registers south of them. The tables lead the
# registers by 0.84 ns at the slow corner, so that their data and mask inputs
# meet 1.05 ns of hold. An insertion delay of 3 ns keeps the 5% derates on
# the clock paths to 0.3 ns.
set skew_limit 0.2
set balance_limit 0.15
set insertion_limit 3.0
set table_lead 0.84
set table_tolerance 0.1

set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}

# Return the late arrival of a rising clock at a pin in one scene
proc late_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 6 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        fail "no rising clock arrives at [get_full_name $pin] in $scene"
    }
    return $late
}

# Return the rising slew at a pin in one scene
proc late_slew {pin scene} {
    set_scene $scene
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
        fail "no slew at [get_full_name $pin] in $scene"
    }
    return $slew
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Read the level in functional mode at the slow and fast corners
stage_banner "clock trees of $stage"
foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
}
read_db $build_dir/$stage.odb
apply_kit_setup
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
foreach corner {slow fast} {
    define_scene func_$corner -mode func \
        -liberty [lmap file $lib_files($corner) {file rootname [file tail $file]}]
}
if {$stage in {2_place 3_cts}} {
    estimate_parasitics -placement
} else {
    extract_for_timing $rules_file
}

# Collect the sinks: flip-flops of each clock, partitions and tables
set block [ord::get_db_block]
set partitions {}
set table_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partitions [$inst getName]
    } elseif {[$master getName] eq $table_master} {
        lappend table_pins [get_pins [$inst getName]/A_CLK]
    }
}
set partitions [lsort $partitions]

# Take each clock's sinks from its registers. Every flop must be on a clock.
# The spare flops must be on clk, where they hang on leaves of their own and
# hold no data, so their arrival is left out of the skew.
set spare_map [dict create]
if {[info exists ::env(SPARE_MAP)]} {
    set spare_map [read_spare_map $::env(SPARE_MAP)]
}
set clocked [dict create]
foreach clock {clk ring_clk} {
    set flop_pins($clock) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set master [$inst getMaster]
        if {![$master isBlock] && [regexp {^sg13g2_s?df} [$master getName]]} {
            dict set clocked [$inst getName] $clock
            if {[string match spare_* [$inst getName]] && ![dict exists $spare_map [$inst getName]]} {
                continue
            }
            lappend flop_pins($clock) $pin
        }
    }
    puts "sinks of $clock: [llength $flop_pins($clock)] flip-flops"
    if {[llength $flop_pins($clock)] == 0} {
        fail "no flip-flop on $clock"
    }
}
set spare_flops 0
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || ![regexp {^sg13g2_s?df} [$master getName]]} {
        continue
    }
    if {![dict exists $clocked $name]} {
        lappend unclocked $name
    } elseif {[string match spare_* $name] && ![dict exists $spare_map $name]} {
        if {[dict get $clocked $name] ne "clk"} {
            lappend unclocked "$name on [dict get $clocked $name]"
        }
        incr spare_flops
    }
}
puts "spare flops on clk, left out of the skew: $spare_flops, flops on no clock or a spare on another: [llength $unclocked]"
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] flops are on no clock, or spares off clk: [lrange $unclocked 0 4]"
}
puts "sinks of clk: [llength $partitions] partitions, [llength $table_pins] tables"
if {[llength $partitions] != 4 || [llength $table_pins] != 2} {
    fail "four partitions and two tables expected"
}

# Group the broadcast and return registers under each partition
foreach partition $partitions {
    regexp {(\d+)$} $partition -> k
    set lane($partition) {}
    foreach pin $flop_pins(clk) {
        set name [get_full_name $pin]
        if {[string match "u_sequencer.g_broadcast\\\[$k\\\].*" $name]
            || [string match "u_egress.g_return\\\[$k\\\].*" $name]} {
            lappend lane($partition) $pin
        }
    }
    if {[llength $lane($partition)] == 0} {
        fail "no broadcast or return register under $partition"
    }
}

# Measure insertion delay, skew, partition balance and table leads at each corner
foreach corner {slow fast} {
    set scene func_$corner
    stage_banner "$corner corner"
    foreach clock {clk ring_clk} {
        set arrivals [lmap pin $flop_pins($clock) {late_arrival $pin $scene}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set skew [expr {$latest - $earliest}]
        puts [format "%-8s insertion delay mean %.3f ns, earliest %.3f ns, latest %.3f ns, skew %.3f ns" \
            $clock [mean $arrivals] $earliest $latest $skew]
        if {$skew > $skew_limit} {
            miss [format "%s skew %.3f ns at the %s corner is over %.2f ns" $clock $skew $corner $skew_limit]
        }
        if {$latest > $insertion_limit} {
            miss [format "%s insertion delay %.3f ns at the %s corner is over %.1f ns" $clock $latest $corner $insertion_limit]
        }
        if {$clock eq "clk"} {
            set register_mean [mean $arrivals]
        }
    }
    set lib_file [lsearch -inline $lib_files($corner) *$partition_master*]
    foreach partition $partitions {
        set pin [get_pins $partition/clk]
        set arrival [late_arrival $pin $scene]
        set inside [partition_insertion $lib_file [late_slew $pin $scene]]
        set lane_mean [mean [lmap lane_pin $lane($partition) {late_arrival $lane_pin $scene}]]
        set offset [expr {$arrival + $inside - $lane_mean}]
        puts [format "%-8s pin %.3f ns + inside %.3f ns against %3d lane registers at %.3f ns: %+.3f ns" \
            $partition $arrival $inside [llength $lane($partition)] $lane_mean $offset]
        if {abs($offset) > $balance_limit} {
            miss [format "%s registers lie %+.3f ns from its lane registers at the %s corner" $partition $offset $corner]
        }
    }
    foreach pin $table_pins {
        set lead [expr {$register_mean - [late_arrival $pin $scene]}]
        puts [format "%-32s leads the registers by %.3f ns" [get_full_name $pin] $lead]
        if {$corner eq "slow" && abs($lead - $table_lead) > $table_tolerance} {
            miss [format "%s leads by %.3f ns at the slow corner, not %.2f +- %.2f ns" \
                [get_full_name $pin] $lead $table_lead $table_tolerance]
        }
    }
}

stage_banner "result"
if {$misses > 0} {
    puts "clock_tree_top: $misses misses"
    exit 1
}
puts "clock_tree_top: skew, insertion delay, partition balance and table leads within their limits"
