# Hand-off extraction of a routed level

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
set corner $::env(CORNER)
set spef $::env(SPEF)
set rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Read the final DEF, since this tool cannot read the router's database
stage_banner "extract 6_final at the $corner corner"
foreach lef $lef_files {
    read_lef $lef
}
read_def $build_dir/6_final.def

# Extract with the kit's rules at their nominal values
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules_file
write_spef $spef

# Scale the capacitance unit by corner, 12% up at slow and 12% down at fast.
# Sign-off extracts its corners the same way, so the files match its own.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set handle [open $spef]
set text [read $handle]
close $handle
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    fail "the extracted SPEF has no capacitance unit of 1 PF"
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
puts "wrote $spef"
