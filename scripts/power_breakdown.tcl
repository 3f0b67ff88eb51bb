# Power of each instance on the workload

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set run_dir $::env(SIGNOFF_RUN)
set out_dir $::env(OUT)
set spef $run_dir/parasitics/typ_1p20V_25C.spef
set activity_file $run_dir/activity/activity.tcl
file mkdir $out_dir

stage_banner "power on the workload of $run_dir at $::env(CLK_PERIOD) ns"
foreach file [list $build_dir/6_final.def $spef $activity_file {*}$lef_files {*}$lib_files(typ)] {
    if {![file exists $file]} {
        fail "input $file is missing"
    }
}

# Read the routed DEF, since this tool cannot read the router's database
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files(typ) {
    read_liberty $lib
}
read_def $build_dir/6_final.def

# Read the constraints at the top level of the script. This tool runs the body of with_output_to_variable in a
# scope of its own, where read_constraints loses its file name and reads nothing without a message.
set ::clock_tree_built 1
read_sdc $func_sdc
if {[llength [get_clocks -quiet clk]] != 1
    || abs([get_property [get_clocks clk] period] - $::env(CLK_PERIOD)) > 0.0005} {
    fail "clk is not defined at $::env(CLK_PERIOD) ns by $func_sdc"
}
read_spef $spef

# Read the workload's toggle rate and duty of each pin and port
# Stop at the file's own loop that applies them, which must close the file. A
# file cut short loses that loop and fails here.
set handle [open $activity_file]
set line_number 0
set tail ""
while {[gets $handle line] >= 0} {
    incr line_number
    if {$tail ne ""} {
        append tail \n $line
        continue
    }
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> escaped rate duty]} {
        set name [subst -nocommands -novariables $escaped]
        if {![string is double -strict $rate] || ![string is double -strict $duty]
            || $rate < 0 || $duty < 0 || $duty > 1} {
            fail "$activity_file line $line_number has rate $rate and duty $duty"
        }
        if {[info exists activity($name)]} {
            fail "$activity_file line $line_number gives $name a second time"
        }
        set activity($name) [list $rate $duty]
    } elseif {[string match "foreach *" $line]} {
        set tail $line
    } elseif {[string trim $line] ne ""} {
        fail "$activity_file line $line_number is not understood: [string range $line 0 80]"
    }
}
close $handle
if {$tail eq "" || ![info complete $tail] || ![string match *set_power_pin_activity* $tail]} {
    fail "$activity_file does not end with the loop that applies its activities"
}
puts "activity: [array size activity] pins and ports in $line_number lines"

proc activity_name {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}

# Apply the activities, and stop on any pin of a cell with a Liberty view that has none
set missing {}
set applied 0
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} {
        continue
    }
    set name [activity_name $port]
    if {![info exists activity($name)]} {
        lappend missing $name
        continue
    }
    sta::set_power_input_port_activity $port {*}$activity($name)
    incr applied
}
set cells [get_cells *]
foreach cell $cells {
    if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        set name [activity_name $pin]
        if {![info exists activity($name)]} {
            lappend missing $name
            continue
        }
        sta::set_power_pin_activity $pin {*}$activity($name)
        incr applied
    }
}
puts "activity: applied to $applied pins and ports"
if {[llength $missing] > 0} {
    fail "[llength $missing] pins have no workload activity, first [lrange $missing 0 4]"
}

# Report the groups first, which also finds the clock network that the design's own totals need
report_power -digits 4

# Sort each cell into its group: macro, clock network, register or logic
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set handle [open $out_dir/instances.tsv w]
puts $handle "instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell $cells {
    set full_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set db_inst [sta::sta_to_db_inst $cell]
    if {$db_inst eq "NULL"} {
        fail "cell $full_name is not in the database"
    }
    set pins [get_pins -quiet -of_objects $cell]
    if {[[$db_inst getMaster] isBlock]} {
        set group macro
    } elseif {[llength $pins] == 0} {
        set group physical
    } else {
        set group logic
        foreach pin $pins {
            if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]] > 0} {
                set group clock
                break
            }
        }
        if {$group eq "logic" && [dict exists $registers $full_name]} {
            set group register
        }
    }
    set power [sta::instance_power $cell $scene]
    puts $handle [join [list [string map {\\ {}} $full_name] $master $group {*}$power] \t]
}
close $handle

# Write each pin's net and activity, for the attribution by connectivity
set handle [open $out_dir/pins.tsv w]
puts $handle "instance\tpin\tdirection\tnet\trate\tduty"
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        set pin_name [[$iterm getMTerm] getName]
        set key "[string map {\\ {}} [$inst getName]].$pin_name"
        lassign [expr {[info exists activity($key)] ? $activity($key) : {- -}}] rate duty
        puts $handle [join [list [string map {\\ {}} [$inst getName]] $pin_name [string tolower [$iterm getIoType]] \
            [string map {\\ {}} $net_name] $rate $duty] \t]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    lassign [expr {[info exists activity($name)] ? $activity($name) : {- -}}] rate duty
    puts $handle [join [list - $name [string tolower [$bterm getIoType]] [string map {\\ {}} [[$bterm getNet] getName]] \
        $rate $duty] \t]
}
close $handle

# Write the design's own totals by group, to check the sort against
set handle [open $out_dir/design.tsv w]
puts $handle "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set figures [sta::design_power $scene]
foreach group {total register logic clock macro pad} {
    puts $handle [join [list $group {*}[lrange $figures 0 3]] \t]
    set figures [lrange $figures 4 end]
}
close $handle
puts "wrote $out_dir/instances.tsv, pins.tsv and design.tsv"
