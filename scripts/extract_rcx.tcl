# OpenRCX extraction of a routed level

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Read the routed DEF, since this tool cannot read the router's database
stage_banner "extract $stage"
foreach lef $lef_files {
    read_lef $lef
}
read_def $build_dir/$stage.def

# Extract with the kit's rules at their nominal values
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules_file
write_spef $build_dir/$stage.rcx.spef
puts "wrote $build_dir/$stage.rcx.spef"
