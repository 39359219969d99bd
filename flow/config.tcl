# PLATFORM
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef     $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_2p      RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_1p      RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lefs    [list $kit_dir/sg13g2_sram/lef/$sram_2p.lef $kit_dir/sg13g2_sram/lef/$sram_1p.lef]
set corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_suffix   {slow slow_1p08V_125C fast fast_1p32V_m55C}
foreach corner {slow fast} {
  set libs($corner) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib]
  foreach sram [list $sram_2p $sram_1p] {
    lappend libs($corner) $kit_dir/sg13g2_sram/lib/${sram}_[dict get $sram_suffix $corner].lib
  }
}
set threads 8                          ;# pinned, so that runs repeat exactly
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set site CoreSite

# SYNTHESIS
set top tenc
# Scan flops are left to the scan stage, and the clock gates come only from the RTL's own wrapper.
set synth_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
                    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set abc_delay_ps 7000                  ;# below the 8.695 ns period to leave room for scan and wires

# FLOORPLAN
set target_utilization 51              ;# cell area over core area less macro area, with the tree
set tree_allowance 60000               ;# um2, clock tree, hold cells and repair after placement
set core_width   2562.72               ;# 5339 sites
set core_height  1281.42               ;# 339 rows
set core_margin_x 10.08
set core_margin_y 11.34
set channel_north 20.0                 ;# 22 clock, reset and scan pins
set channel_south 40.0                 ;# 69 AXI4-Stream pins each
set west_gap     150.0                 ;# middle row, joins the bands at the ingest
set stack_gap    2.5                   ;# update table over copy 0, at least 2 um
set macro_halo   6.0
# Macro instances by role, matched against their flat names from west to east
set macro_roles {
  north  {*count?0?* *count?1?* *count?2?*}
  middle {*count?3?*}
  stack  {*g_memory?2?* *g_memory?0?*}
  copy1  {*g_memory?1?*}
  south  {*spill_queue* *refill_even* *refill_odd*}
}
set north_pins  {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode scan_in* scan_out*}
set west_pins   {tok_* ref_in*}
set east_pins   {ref_out* part_* hdr_*}
set south_pins  {spill_* refill_*}
# The router once left a clock wire on TopMetal1 1.40 um from a strap against the 1.64 um rule
# while its own count read clean (pr-02), so the ECO stage checks the routed block again. Without
# TopMetal1 the core_clk registers arrived up to 0.7 ns later at global route and could not be
# balanced, and a signal range below the clock range is not kept by global routing.
set min_route_layer Metal2
set max_route_layer TopMetal1

# SCAN
set scan_chains 8
set core_chains 7                      ;# chain 7 is the fabric_clk chain

# POWER GRID
set rail_width     0.44
set strap_width    2.2                 ;# TopMetal1, the block's supply pins
set strap_pitch    75.6
set strap_offset   13.6
set sram_strap_width  2.0              ;# Metal5 over each SRAM
set sram_strap_pitch  20.0
set sram_strap_offset 5.0

# PLACEMENT
set place_density   0.60
set timing_driven   0                  ;# not yet tried with the scan flops on this kit
set setup_margin    0.0
set tie_fanout      8                  ;# the kit's fanout limit
set tie_macro_fanout 1                 ;# SRAM pins, 0.38 ns slew limit at the fast corner
set tie_band_um     30.0               ;# height of the bands in which tied loads are grouped
set tie_group_span  60.0               ;# um along the row from a group's first load to its last

# SPARE CELLS
# Groups for metal-only changes, about 1.2% of the cell area (derived in the floorplan notes). The
# control units get groups of their own with a second flop and a second multiplexer, because a
# change there most often adds mode or state bits.
set spare_logic {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
                 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1}
set spare_control_logic {sg13g2_mux2_1 1}
set spare_flop          sg13g2_sdfrbpq_1
set spare_grid_flops    1
set spare_control_flops 2
set spare_pitch         200.0          ;# um between grid groups
set spare_group_width   40.0           ;# um of row that a group needs
set spare_control_units {ingest u_ingest.* frame_control u_frame_ctrl.* search_decision *u_lane.decide*
                         header_port u_header_port.*}
set spare_control_groups 3
set spare_control_offset 40.0          ;# um from the unit's register centroid
set spare_reach         160.0          ;# um, every cell has a whole group within this distance

# CLOCK TREE
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set cts_cluster_size     8             ;# Liberty fanout limit of 8 holds on the tree too
set cts_cluster_diameter 60
set cts_buffer_distance  250           ;# um between root buffers
set cts_buffers      {sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_buffer  sg13g2_buf_4
set cts_branch_buffer sg13g2_buf_8
set cts_root_buffer  sg13g2_buf_16
set sram_clock_buffer       sg13g2_buf_8
set sram_clock_advance      0.6        ;# ns ahead of the register mean, slow corner
set sram_clock_buffer_delay 0.15       ;# ns, the tap buffer and its wire
set clock_balance_window 0.25          ;# ns at the slow corner, placement estimate
set clock_balance_buffer sg13g2_buf_8  ;# behind a clock gate or the clock port
set clock_balance_rounds 8
set route_balance_window 0.15          ;# ns at the slow corner, global-route estimate
set route_balance_rounds 16            ;# 0.1 ns a round, route-10 began 1.21 ns apart
set route_shorten_rounds 12
set clock_padding_distance 20          ;# um, a delay buffer taken out only beside its driver
set cts_clock_slew       0.15          ;# ns at the slow corner, placement estimate
set clock_upsize     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set cts_setup_margin 0.1
set hold_margin      0.08               ;# 0.05 left 0.036 ns at sign-off (route-07)
set clock_split_slew 0.2               ;# ns at the slow corner, global-route estimate
set clock_skew_max      0.40           ;# ns, register clock pins at the slow corner
set clock_insertion_max 4.0            ;# ns

# ROUTING
# Metal2 carries the cell pins and the SRAM pin escapes, so it keeps the most reserve.
set route_adjust_metal2 0.65
set route_adjust_metal3 0.5
set route_adjust_upper  0.15           ;# Metal4 to TopMetal1
set route_setup_margin  0.05
set route_slew_margin   30             ;# percent
set route_cap_margin    30             ;# percent
set route_sram_pin_slew 0.40           ;# ns at the slow corner, global-route estimate
set sram_pin_buffer     sg13g2_buf_4
set antenna_diode       sg13g2_antennanp
set antenna_ratio_margin 10            ;# percent below the rule
set antenna_rounds      3
set macro_diode_loads   1             ;# diodes beside the gates that SRAM outputs drive, too

# ECO
set eco_setup_margin 0.05
set eco_fanout_limit 8                 ;# the kit's fanout limit, antenna diodes not counted
set sram_pin_slew    0.45              ;# ns at the slow corner, against the SRAM inputs' 0.595
# Register and SRAM clock pins only, at the slow corner on the extracted wires. Sign-off bounds
# them at 0.15 ns at the typical corner; at these pins route-08 read 0.62 to 0.76 times the slow
# figure at typical, so 0.18 ns slow is at most 0.137 ns typical. A tree net that drives only
# buffers has no such bar, and sizing its driver here would undo the balance (route-08).
set eco_clock_slew   0.18

# FINISH
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final_utilization_max 60           ;# percent, the 51% outline plus the tree, hold cells and repair
# Empty placeholder cells of the SRAM views
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
