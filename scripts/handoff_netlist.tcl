# Hand-off netlists of a level

source [file join [file dirname [info script]] .. flow lib common.tcl]
set out_dir $::env(OUT)

# Read the final database
stage_banner "netlists of 6_final"
read_db $build_dir/6_final.odb

# Write the netlist plain and with supply pins
write_verilog $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/$level.pg.v
puts "wrote $out_dir/$level.v and $level.pg.v"
