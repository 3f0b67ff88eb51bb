# Tracker partition setup

set design bvct_trk

# Views
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set lef_files [list \
    $kit_dir/lef/sg13g2_tech.lef \
    $kit_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$bank_master.lef]
set lib_files(slow) [list \
    $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib]
set lib_files(typ) [list \
    $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib]
set lib_files(fast) [list \
    $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib]

# Netlist and constraints
set netlist $build_dir/synth.v
set func_sdc $root_dir/constraints/bvct_trk.func.sdc

# Outline, in whole sites and rows
set die_width [expr {1730 * 0.48}]
set die_height [expr {334 * 3.78}]
set core_margin_x 4.8
set core_margin_y 3.78

# Bank halo and the register band under bank 0
set macro_halo 10.0
set bank_band 110.0

# Bank orientation and the edge their pins face
set macro_targets {
    *u_bank0* R0   south
    *u_bank1* R90  east
    *u_bank2* R270 west
}

# Pins: edge, layer, what the group is centred on, ports west to east
set pin_pitch_south 4.8
set pin_targets {
    {south Metal4 die {
        clk rst_n
        bc_valid bc_init bc_tone bc_slot bc_estimate bc_q bc_r
        rt_valid rt_coefficient rt_saturated
        scan_en scan_mode scan_in scan_out
    }}
}

# Power grid
set rail_width 0.44
set strap_width_tm1 4.0
set strap_pitch_tm1 75.6
set strap_width_m5 2.0
set strap_pitch_m5 20.0

# Routing and placement
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
# The row buffers' muxes beside the divided delay raised the placed utilization from
# 54.1 to 55.7%, and left a few gcells of global routes a track over between
# bank 1's captures and the delay rows. Placement swells cells where routes crowd,
# at a lower density, and global routing keeps back less of Metal2.
set place_density 0.60
set place_routability 1
set utilization_target 52.0
set utilization_tolerance 4.0

# Spare cell clusters, one on each grid point with room
set spare_pitch 150.0

# Scan chains: clock, first scan input, last scan output
set scan_enable scan_en
set scan_chains {}
for {set i 0} {$i < 8} {incr i} {
    lappend scan_chains [list clk "scan_in\[$i\]" "scan_out\[$i\]"]
}

# Global routing capacity kept back for the detailed router, by layer
set route_adjustments {Metal2 0.60 Metal3 0.5 Metal4 0.15 Metal5 0.15}
