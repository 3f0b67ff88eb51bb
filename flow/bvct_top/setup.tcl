# Top level setup

set design bvct_top

# Views
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Take the partition's placement views, or those of its routed database from
# the folder that PARTITION_VIEWS names
set partition_dir $root_dir/build/bvct_trk
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_dir $root_dir/$::env(PARTITION_VIEWS)
}
set table_master RM_IHPSG13_1P_512x32_c2_bm_bist
set partition_master bvct_trk
set lef_files [list \
    $kit_dir/lef/sg13g2_tech.lef \
    $kit_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$table_master.lef \
    $partition_dir/$partition_master.lef]
set lib_files(slow) [list \
    $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${table_master}_slow_1p08V_125C.lib \
    $partition_dir/${partition_master}_slow.lib]
set lib_files(typ) [list \
    $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${table_master}_typ_1p20V_25C.lib \
    $partition_dir/${partition_master}_typ.lib]
set lib_files(fast) [list \
    $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${table_master}_fast_1p32V_m55C.lib \
    $partition_dir/${partition_master}_fast.lib]
set block_gds($partition_master) $root_dir/build/bvct_trk/6_final.gds

# Netlist and constraints
set netlist $build_dir/synth.v
set func_sdc $root_dir/constraints/bvct_top.func.sdc

# Outline, in whole sites and rows
set die_width [expr {7209 * 0.48}]
set die_height [expr {450 * 3.78}]
set core_margin_x 4.8
set core_margin_y 3.78

# Channels, halos and the strip under the tables
set partition_channel [expr {63 * 0.48}]
set macro_halo [expr {0.5 * $partition_channel}]
set table_channel 20.0
set table_gap 30.0

# Macro orientation and the edge their pins face
set macro_targets {
    u_trk*     R0 south
    *u_table*  MX north
}

# Broadcast and return registers of each partition, kept in a band directly south of it
set lane_depth 120.0
set lane_patterns {}
for {set k 0} {$k < 4} {incr k} {
    lappend lane_patterns u_trk$k [list "u_sequencer.g_broadcast\\\[$k\\\].*" "u_egress.g_return\\\[$k\\\].*"]
}

# Pins: edge, layer, what the group is centred on, ports west to east or north to south
set pin_pitch_south 2.88
set pin_pitch_west 3.36
set pin_targets [list \
    [list south Metal4 u_trk0 [concat [bits in_data 0 39] [bits eg_data 0 31]]] \
    [list south Metal4 u_trk1 [concat [bits in_data 40 79] [bits eg_data 32 63]]] \
    [list south Metal4 die [concat in_valid in_ready [bits in_data 160 172] eg_valid [bits eg_data 128 139]]] \
    [list south Metal4 u_trk2 [concat [bits in_data 80 119] [bits eg_data 64 95]]] \
    [list south Metal4 u_trk3 [concat [bits in_data 120 159] [bits eg_data 96 127]]] \
    [list west Metal3 {} {
        clk rst_n ring_clk ring_rst_n
        ring_in_valid ring_in_data ring_out_valid ring_out_data
        scan_en scan_mode scan_in scan_out
    }]]

# Power grid
set rail_width 0.44
set strap_width_tm1 4.0
set strap_pitch_tm1 75.6
set strap_width_tm2 8.0
set strap_pitch_tm2 50.4
set strap_width_m5 2.0
set strap_pitch_m5 20.0

# Routing and placement
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-TopMetal2
# Spread the strip's logic. At 0.55 and without padding the register file and
# ring crossing formed clumps that left global routing a track short.
set place_density 0.45
set place_padding 2
set channel_limit 40.0

# Spare cell clusters, one on each grid point with room
set spare_pitch 150.0
# Let a point that a table takes slide up to 50 um along its line. The ingress
# pin registers east of table 1 otherwise lie up to 155 um from a cluster at
# 140 MHz, where placement keeps them nearer their pins on the south edge.
set spare_slide 50.0

# Scan chains: eight clk chains through a top segment into u_trk0, one ring_clk chain
set scan_enable scan_en
set scan_chains {}
for {set i 0} {$i < 8} {incr i} {
    lappend scan_chains [list clk "scan_in\[$i\]" "u_trk0/scan_in\[$i\]"]
}
lappend scan_chains [list ring_clk "scan_in\[8\]" "scan_out\[8\]"]

# Links of the clk chains through the partitions, west to east, then out
set scan_links {}
for {set i 0} {$i < 8} {incr i} {
    for {set k 0} {$k < 3} {incr k} {
        lappend scan_links [list "u_trk$k/scan_out\[$i\]" "u_trk[expr {$k + 1}]/scan_in\[$i\]"]
    }
    lappend scan_links [list "u_trk3/scan_out\[$i\]" "scan_out\[$i\]"]
}

# Global routing capacity kept back for the detailed router, by layer
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
