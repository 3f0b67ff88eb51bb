# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# Read the netlist
stage_banner "read $netlist"
read_views slow
read_verilog $netlist
link_design $design
apply_kit_setup

# Outline, macros, pins and grid of the level
stage_banner "floorplan"
source $flow_dir/$level/floorplan.tcl

# Swap every flop for its scan twin, as the kit setup pairs them
stage_banner "scan flops"
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::kit_scan_twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set twin [[ord::get_db] findMaster [dict get $::kit_scan_twins $master_name]]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    if {$region ne "NULL"} {
        $region addInst $scan_inst
    }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    incr swapped
}
puts "scan flops: $swapped flops swapped"

# Stop on registers that have no scan twin
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]
        && ![regexp {^sg13g2_(sdf|slgcp)} [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain] > 0} {
    fail "[llength $plain] registers without scan: [lrange $plain 0 4]"
}

# Checks
stage_banner "checks"
global_connect
check_pins_placed
check_macros
check_supplies -floorplanning

write_stage 1_floorplan
