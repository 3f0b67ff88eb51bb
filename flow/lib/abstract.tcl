# Partition views for the top level

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]
set views_dir [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : $build_dir}]
file mkdir $views_dir

# Read the partition at one stage with one corner only
stage_banner "views of $stage at the $corner corner"
read_views $corner
read_db $build_dir/$stage.odb
apply_kit_setup
set routed [expr {$stage ni {2_place 3_cts}}]
if {$stage ne "2_place"} {
    set ::clock_tree_built 1
}

# Drop driving cells and derates from the constraints. A driving cell on
# the clock port adds its delay to every arc of the model, and the top
# derates the model's arcs itself.
set sdc_in [open $func_sdc]
set sdc_text [read $sdc_in]
close $sdc_in
regsub -all {\\\n} $sdc_text " " sdc_text
set model_sdc $views_dir/model.$corner.sdc
set sdc_out [open $model_sdc w]
foreach line [split $sdc_text \n] {
    if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_out
read_constraints $model_sdc

# Time a routed stage on its extraction, with 12% more capacitance than the
# rules at the slow corner and 12% less at the fast, as sign-off does
if {$routed} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    set spef $views_dir/$design.$corner.spef
    write_spef $spef
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        fail "the extracted SPEF has no capacitance unit of 1 PF"
    }
    set handle [open $spef w]
    puts -nonewline $handle $text
    close $handle
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "wrote $views_dir/${design}_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "wrote $views_dir/$design.lef"
}
