# Netlist of a stage

source [file join [file dirname [info script]] .. flow lib common.tcl]
set stage $::env(STAGE)

# Write the stage's netlist for the equivalence check
read_db $build_dir/$stage.odb
write_verilog $build_dir/$stage.v
puts "wrote $build_dir/$stage.v"
