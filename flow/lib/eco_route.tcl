# Metal-only ECO: route the new wiring among the held wires

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# Read the scratch design: every held wire of the lower layers stands as a
# blockage, and only the new nets and the branches to the taps are nets
stage_banner "read $build_dir/eco_scratch.def"
foreach lef $lef_files {
    read_lef $lef
}
read_def $build_dir/eco_scratch.def
set block [ord::get_db_block]
puts "scratch: [llength [$block getNets]] nets, [llength [$block getObstructions]] blockages"

# Route on Metal2 and Metal3 alone, with pin access on Metal1
stage_banner "routing"
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
global_route -congestion_report_file $build_dir/eco_scratch_congestion.rpt -verbose
detailed_route -output_drc $build_dir/eco_scratch_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal3 -verbose 1
set faults [route_wiring_faults]
puts "scratch routing: $faults wiring faults"
write_def $build_dir/eco_routed.def
puts "wrote $build_dir/eco_routed.def"
