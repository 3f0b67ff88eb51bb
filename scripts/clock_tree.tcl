# Clock tree measurement

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] .. flow lib spares.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Limits at each corner. The tree was built to 0.15 ns of skew. The top's tree
# reaches the partition's clk pin early by the insertion delay, and 1.6 ns is
# a fifth of the period. The banks lead the registers by 0.84 ns at the slow
# corner, so that their data inputs meet 1.05 ns of hold.
set skew_limit 0.15
set insertion_limit 1.6
set bank_lead 0.84
set bank_tolerance 0.1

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

# Read the routed level in functional mode at the slow and fast corners
stage_banner "clock tree of $stage"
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
extract_for_timing $rules_file

# Collect the flip-flop and bank clock pins. The spare flops hang on leaves
# of their own and hold no data, so their arrival is left out of the skew.
set block [ord::get_db_block]
set spare_map [dict create]
if {[info exists ::env(SPARE_MAP)]} {
    set spare_map [read_spare_map $::env(SPARE_MAP)]
}
set flop_pins {}
set bank_pins {}
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend bank_pins [get_pins [$inst getName]/A_CLK]
    } elseif {[$master isSequential] && [regexp {^sg13g2_s?df} [$master getName]]} {
        if {[dict exists $spare_map [$inst getName]]} {
            incr used_flops
        } elseif {[string match spare_* [$inst getName]]} {
            incr spare_flops
            continue
        }
        lappend flop_pins [get_pins [$inst getName]/CLK]
    }
}
puts "sinks: [llength $flop_pins] flip-flops, [llength $bank_pins] banks"
if {[info exists ::env(SPARE_MAP)]} {
    puts "unused spare flops left out of the skew: $spare_flops, used spare flops among the sinks: $used_flops"
} else {
    puts "spare flops left out of the skew: $spare_flops"
}
if {[llength $flop_pins] == 0 || [llength $bank_pins] == 0} {
    fail "no clock sinks found"
}

# Measure insertion delay, skew and bank leads at each corner
foreach corner {slow fast} {
    set scene func_$corner
    set arrivals [lmap pin $flop_pins {late_arrival $pin $scene}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    puts [format "%-4s insertion delay mean %.3f ns, latest %.3f ns, skew %.3f ns" $corner $mean $latest $skew]
    if {$skew > $skew_limit} {
        miss [format "skew %.3f ns at the %s corner is over %.2f ns" $skew $corner $skew_limit]
    }
    if {$latest > $insertion_limit} {
        miss [format "insertion delay %.3f ns at the %s corner is over %.2f ns" $latest $corner $insertion_limit]
    }
    foreach pin $bank_pins {
        set lead [expr {$mean - [late_arrival $pin $scene]}]
        puts [format "%-4s %-24s leads by %.3f ns" $corner [get_full_name $pin] $lead]
        if {$corner eq "slow" && abs($lead - $bank_lead) > $bank_tolerance} {
            miss [format "%s leads by %.3f ns at the slow corner, not %.2f +- %.2f ns" \
                [get_full_name $pin] $lead $bank_lead $bank_tolerance]
        }
    }
}

stage_banner "result"
if {$misses > 0} {
    puts "clock_tree: $misses misses"
    exit 1
}
puts "clock_tree: skew, insertion delay and bank leads within their limits"
