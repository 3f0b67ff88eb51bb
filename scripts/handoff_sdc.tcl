# Hand-off constraints of a level

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set mode $::env(MODE)
set spef $::env(SPEF)
set sdc_out $::env(SDC_OUT)

# Read the final database with its slow extraction
stage_banner "$mode constraints of 6_final"
read_views slow
read_db $build_dir/6_final.odb
apply_kit_setup
set ::clock_tree_built 1
read_spef $spef

# Read the mode's constraints. The extraction comes first, because the port
# budgets pick their reference register from the annotated clock arrivals.
read_constraints $root_dir/constraints/$design.$mode.sdc

# Write them out resolved, so that they need nothing but the netlist
set body $sdc_out.body
write_sdc -no_timestamp -digits 4 $body
set handle [open $body]
set text [read $handle]
close $handle
file delete $body
set handle [open $sdc_out w]
puts $handle "# $design, mode $mode, clk at $::env(CLK_PERIOD) ns in the functional mode"
puts $handle "# Written by scripts/handoff_sdc.tcl from constraints/$design.$mode.sdc on the final database with"
puts $handle "# its slow extraction, so each port budget names the reference register that the block was signed off with."
puts -nonewline $handle $text
close $handle
if {![regexp -- {-reference_pin} $text]} {
    fail "the written constraints name no reference register"
}
puts "wrote $sdc_out"
