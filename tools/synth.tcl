# Synthesis of one level

lassign $argv level build threads quotient_width
if {$level ni {bvct_trk bvct_top} || $build eq "" || $threads eq "" || $quotient_width eq ""} {
    error "usage: gatesyn tools/synth.tcl bvct_trk|bvct_top BUILD THREADS QUOTIENT_WIDTH"
}
file mkdir $build
puts "synth: $level into $build, $threads threads, QUOTIENT_WIDTH $quotient_width"

# Find a macro's view where sign-off finds it, the platform before the kit's SRAM folder
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc macro_view {kind file} {
    foreach folder [list $::platform/$kind $::sram/$kind] {
        if {[file exists $folder/$file]} { return $folder/$file }
    }
    error "no $kind view $file"
}

# Read the slow corner, macros last
set macros [dict get {
    bvct_trk {RM_IHPSG13_1P_512x64_c2_bm_bist}
    bvct_top {RM_IHPSG13_1P_512x32_c2_bm_bist}
} $level]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty [macro_view lib ${macro}_slow_1p08V_125C.lib]
}

# Read the wires of the process
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library [macro_view lef $macro.lef]
}

# Keep every register of the RTL under its own name and polarity, for the equivalence and sign-off checks
set_thread_count $threads
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL, from rtl/ or from the folder in RTL_DIR
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set sources [lsort [glob $rtl_dir/*.v]]
if {$level eq "bvct_trk"} {
    read_rtl -top bvct_trk -parameter QUOTIENT_WIDTH=$quotient_width $sources
} else {
    read_rtl -top bvct_top -blackbox bvct_trk $sources
}

# Read the functional constraints, which source the sign-off port helper
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Drop the partition's scan feedthrough, which the stitched chains replace, so that it does not set the clock's aim
if {$level eq "bvct_trk"} {
    set_false_path -from [get_ports scan_in*] -to [get_ports scan_out*]
}

# Derate late cell delays by 10%, twice the constraints' 5%, to leave room for what placement and routing lose
set_timing_derate -late 1.10 -cell_delay

# Apply the kit setup
source flow/kit/sg13g2.tcl
set_dont_use $::kit_synthesis_dont_use

# Keep the clock gates that the RTL places
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: keeping [llength $gates] clock gates"
set_dont_touch $gates

# Build
synthesize -effort high -stages $build/synth_stages

# Report under the constraints' own derate
set_timing_derate -late 1.05 -cell_delay

# Write the netlist and reports
write_netlist $build/synth.v
report_results > $build/synth_results.txt
report_cell_usage -flat > $build/synth_cells.txt
report_estimate > $build/synth_estimate.txt
report_checks -path_count 20 > $build/synth_paths.txt
report_check_types -violators > $build/synth_limits.txt
write_register_record -flat $build/synth_registers.tsv
report_results
puts "synth: wrote $build/synth.v"
