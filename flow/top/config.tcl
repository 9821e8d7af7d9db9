# DESIGN
set design tdec
set stage_dir $::env(STAGE_DIR)

# FLOORPLAN
set engine_master tdec_engine
set stage_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set site CoreSite
set channel_width 60.0                   ;# between the west and east engines
set spine_height 440.0                   ;# top logic and staging buffers
set engine_places {
  u_engine0 {west south R0}
  u_engine1 {east south MY}
  u_engine2 {west north MX}
  u_engine3 {east north R180}
}
set depuncturer_width 160.0              ;# column at the west edge, ahead of the staging buffers
set stage_gap 60.0                       ;# between the two staging buffers
set pin_keepout 60.0                     ;# free depth in front of every macro pin edge
set row_halo 3.78
set output_stage_registers {u_collector.dout_* u_collector.skid_*}
set output_stage_count 68                ;# dout_data, dout_valid, dout_last and their skid copies
set output_stage_width 150.0             ;# region at the east end of the spine
set output_stage_margin 20.0             ;# left to the port buffers at the edge
set row_side_halo 3.84                   ;# 8 sites, so cell n-wells stay 1.8 um from the memories' (NW.b1)

# PINS
# Every layer takes a pin on every second track, 0.96 um on Metal2 and Metal4,
# 0.84 um on Metal3 and Metal5.
set vertical_pin_layers {Metal2 Metal4}
set horizontal_pin_layers {Metal3 Metal5}
set vertical_track_pitch 0.48
set horizontal_track_pitch 0.42
set vertical_pin_size {0.30 1.00}
set horizontal_pin_size {1.00 0.30}

# ROUTING
# From the tree on, the tree's inner nets are held to Metal5 and TopMetal1 within the clock layers.
# Nets that reach a register or an engine clock pin route on the signal layers.
set signal_layers Metal1-Metal5
set clock_layers Metal1-TopMetal1
set tree_layers Metal5-TopMetal1

# POWER GRID
set rail_width 0.44
set supply_strap_layer TopMetal2         ;# horizontal, fed at both ends
set supply_strap_width 10.0
set supply_strap_pitch 100.0
# Strap centres lie at 10 um and 60 um modulo the pitch, which the spine's centre line mirrors onto
# themselves, so every engine, the north ones mirrored too, sees them at the same place in its own
# coordinates and keeps its own TopMetal2 fill out of the same bands.
set supply_strap_offset 10.0
set spine_strap_layer TopMetal1          ;# vertical, down to the rails
set spine_strap_width 4.0
set spine_strap_spacing 16.0             ;# leaves room for a clock trunk between a pair
set spine_strap_pitch 86.0
set memory_strap_layer Metal5
set memory_strap_width 2.0
set memory_strap_spacing 2.0
set memory_strap_pitch 24.0

# SCAN
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set clock_chains {8 9}
set hclk_chain 10

# PLACEMENT
set place_density 0.60

# CLOCK TREE
set trunk_master sg13g2_buf_16           ;# root, trunk repeaters and the spine centre
set branch_master sg13g2_buf_8           ;# west and east branch points
set tap_master sg13g2_buf_4              ;# beside each engine clock pin, and the spine tap
set spine_tap_pin clock_tap_spine/X      ;# where the spine's own tree starts
set trunk_step 440.0                     ;# repeater spacing up the south channel
set tap_offset 6.0                       ;# from an engine clock pin into the spine
set clock_gate_master sg13g2_slgcp_1
set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set delay_cells_max 16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_limit 8                       ;# the kit's, clock nets included
set clock_cluster_size 7                 ;# one place in each leaf for a memory clock pin
set tap_spread_limit 0.10
set skew_limit 0.70                      ;# over both levels, every corner
set insertion_limit 5.10
set hold_margin 0.15
set hold_buffer_limit 10.0               ;# percent of standard-cell area

# LAYOUT CELLS
set layout_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_dlh* sg13g2_dllr* sg13g2_sdfbbp_1
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
set diode_master sg13g2_antennanp
# Decap cells fill the rows wherever they fit and plain fill cells take the gaps left over. They
# carry most of the Activ and Metal1 that the kit's density rules ask of the rows.
set fill_masters {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# GLOBAL ROUTING
set layer_adjustments {Metal1 0.30 Metal2 0.30 Metal3 0.30 Metal4 0.30 Metal5 0.30}
set antenna_ratio_margin 30

# SPARE CELLS
# One island holds what the likeliest fixes of the dispatcher, the collector and its CRC check and
# the AHB decode need (Dehradun-TDEC specification, Spare cells). The grid's columns meet the
# south channel, where the clock trunk runs, and two rows run along the spine.
set spare_mix {sg13g2_inv_1 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_xor2_1 2 sg13g2_mux2_1 1
  sg13g2_a21o_1 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1 sg13g2_dfrbpq_1 1}
set spare_constants {sg13g2_tiehi 1 sg13g2_tielo 1}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8                   ;# the kit's fanout limit
set spare_rows 2
set spare_pitch {400.0 220.0}
set spare_offset {130.0 110.0}           ;# first grid point from the core's corner
set spare_island_count 32
set spare_reach 240.0
