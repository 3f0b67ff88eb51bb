# Partition views for the top level

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl
set corner $::env(CORNER)

# Read the placed partition with one corner only
stage_banner "views at the $corner corner"
read_views $corner
read_db $build_dir/2_place.odb
apply_kit_setup

# Drop driving cells and derates from the constraints. A driving cell on
# the clock port adds its delay to every arc of the model, and the top
# derates the model's arcs itself.
set sdc_in [open $func_sdc]
set sdc_text [read $sdc_in]
close $sdc_in
regsub -all {\\\n} $sdc_text " " sdc_text
set model_sdc $build_dir/model.$corner.sdc
set sdc_out [open $model_sdc w]
foreach line [split $sdc_text \n] {
    if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_out
read_constraints $model_sdc
estimate_parasitics -placement

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
puts "wrote $build_dir/${design}_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    puts "wrote $build_dir/$design.lef"
}
