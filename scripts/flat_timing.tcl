# Flat timing of the top with the routed partition

source [file join [file dirname [info script]] .. flow lib common.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set own_dir [expr {[info exists ::env(CHECKS)] ? [file normalize $::env(CHECKS)] : "$root_dir/build/own"}]

# Take the views of both levels at this corner, all but the partition's own
source $flow_dir/bvct_trk/setup.tcl
set view_lefs $lef_files
set view_libs $lib_files($corner)
source $flow_dir/bvct_top/setup.tcl
foreach lef $lef_files {
    if {$lef ni $view_lefs && ![string match $partition_dir/* $lef]} {
        lappend view_lefs $lef
    }
}
foreach lib $lib_files($corner) {
    if {$lib ni $view_libs && ![string match $partition_dir/* $lib]} {
        lappend view_libs $lib
    }
}

# Scale an extraction's capacitance for the corner
proc corner_spef {source target scale} {
    if {![file exists $source]} {
        fail "extraction $source is missing"
    }
    set handle [open $source]
    set text [read $handle]
    close $handle
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        fail "$source has no capacitance unit of 1 PF"
    }
    set handle [open $target w]
    puts -nonewline $handle $text
    close $handle
    return $target
}

# Read the views and both netlists, and link the top
stage_banner "flat timing, $mode mode, $corner corner"
foreach lef $view_lefs {
    read_lef $lef
}
foreach lib $view_libs {
    read_liberty $lib
}
foreach netlist [list $own_dir/bvct_trk/6_final.v $own_dir/bvct_top/6_final.v] {
    if {![file exists $netlist]} {
        fail "netlist $netlist is missing"
    }
    read_verilog $netlist
}
link_design -hier bvct_top
set block [ord::get_db_block]
set partitions 0
foreach inst [$block getInsts] {
    if {[string match {u_trk[0-3]/*} [$inst getName]]} {
        incr partitions
    }
}
puts "linked: [llength [$block getInsts]] instances, $partitions of them inside u_trk0 to u_trk3"
if {$partitions == 0} {
    fail "the partition netlist was not linked into the top"
}

# Read the extractions, the partition's once for each instance
# Capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast, as in
# the routed levels' own timing, from one nominal extraction. The extractions
# come ahead of the constraints, because at_mean_arrival picks its reference
# register from the annotated clock arrivals.
set scale [dict get {slow 1.12 fast 0.88} $corner]
set top_spef [corner_spef $own_dir/bvct_top/6_final.rcx.spef $build_dir/bvct_top.$corner.spef $scale]
set trk_spef [corner_spef $own_dir/bvct_trk/6_final.rcx.spef $build_dir/bvct_trk.$corner.spef $scale]
proc read_extractions {} {
    read_spef $::top_spef
    for {set k 0} {$k < 4} {incr k} {
        read_spef -path u_trk$k $::trk_spef
    }
}
read_extractions

# Read the constraints with the clocks propagated
# Hide the partitions' registers from all_registers while the file is read, so
# that at_mean_arrival takes the mean over the top's own registers. Sign-off
# times the top on the partition's views, where those registers are hidden.
set sdc_file $root_dir/constraints/bvct_top.$mode.sdc
if {[info exists ::env(SDC)]} {
    set sdc_file $::env(SDC)
}
set ::clock_tree_built 1
set register_queries 0
rename ::all_registers ::all_registers_flat
proc ::all_registers {args} {
    incr ::register_queries
    lmap object [all_registers_flat {*}$args] {
        if {[string match {u_trk[0-3]/*} [get_full_name $object]]} {
            continue
        }
        set object
    }
}
try {
    read_constraints $sdc_file
    set constraint_queries $register_queries
    set means {}
    foreach clock [all_clocks] {
        dict set means [get_name $clock] [mean_clock_arrival $clock]
    }
} finally {
    rename ::all_registers {}
    rename ::all_registers_flat ::all_registers
}

# Stop on endpoints that no constraint reaches
check_constrained

# Stop on a port budget that counts from a partition's register
set constraints_file $build_dir/flat_constraints.$mode.$corner.$::env(CLK_PERIOD).sdc
write_sdc -no_timestamp -digits 6 $constraints_file
set handle [open $constraints_file]
set written [read $handle]
close $handle
set references {}
foreach {match clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
    dict set references $clock $pin 1
}
if {$constraint_queries == 0} {
    fail "the constraints never listed the registers, so the partitions' registers were not left out of the port budgets"
}
if {[dict size $references] == 0} {
    fail "no port budget names a reference register"
}
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        if {[string match {u_trk[0-3]/*} $pin]} {
            fail "port budgets of $clock count from $pin, inside a partition"
        }
        puts [format "constrained: %s budgets count from %s, mean arrival %.3f ns over the top's registers" \
            $clock $pin [dict get $means $clock]]
    }
}

# Read the extractions again
# Once the constraints have asked for arrivals the timer keeps each net's
# reduced model, which a load set later would not reach.
read_extractions

# Stop on loaded nets that the extractions leave out
# A bank drives its unused data bits 63 to 56 onto nets with no load and no
# wire, so a driver counts only where its net reaches a load.
proc has_loads {pin_name} {
    set split [string last / $pin_name]
    if {$split < 0} {
        return 1
    }
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        return 1
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
    set pin_name [lindex $line 0]
    if {$pin_name eq "" || $pin_name eq "Found"} {
        continue
    }
    if {[has_loads $pin_name]} {
        puts "no parasitics: $pin_name"
        incr unannotated
    } else {
        incr unloaded
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no annotation summary"
}
puts "parasitics: every loaded net annotated, $unloaded drivers without a load left out"
if {$unannotated > 0} {
    fail "$unannotated loaded drivers have no parasitics"
}

# Report the worst paths
set report_file $build_dir/flat_timing.$mode.$corner.$::env(CLK_PERIOD).rpt
set worst_count 10
with_output_to_variable setup_paths {
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay max -group_path_count $worst_count -format end -digits 3
}
with_output_to_variable hold_paths {
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count $worst_count -format end -digits 3
}
set handle [open $report_file w]
puts $handle $setup_paths
puts $handle $hold_paths
close $handle
puts "wrote $report_file"

# Print the figures and the worst endpoint of each kind
proc worst_path_text {min_max} {
    set path [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return "no path"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return "$start -> $end"
}

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
puts [format "setup %s %s: worst slack %.3f ns, total %.3f ns, %s" $mode $corner $setup_slack $setup_total [worst_path_text max]]
puts [format "hold  %s %s: worst slack %.3f ns, total %.3f ns, %s" $mode $corner $hold_slack $hold_total [worst_path_text min]]

# Print the worst setup slack of the data ports against their budgets
proc port_slack {label args} {
    set path [lindex [find_timing_paths -path_delay max {*}$args -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        fail "no timed path for the $label"
    }
    puts [format "ports %s: worst setup slack %.3f ns, %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
port_slack "ingress inputs" -from [get_ports {in_valid in_data*}]
port_slack "in_ready and egress outputs" -to [get_ports {in_ready eg_*}]
port_slack "ring inputs" -from [get_ports ring_in_*]
port_slack "ring outputs" -to [get_ports ring_out_*]

if {$setup_slack < 0 || $hold_slack < 0} {
    fail [format "negative slack in %s at the %s corner: setup %.3f ns, hold %.3f ns" $mode $corner $setup_slack $hold_slack]
}
puts "FLAT TIMING PASS: $mode $corner"
