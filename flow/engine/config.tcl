# DESIGN
set design tdec_engine
set stage_dir $::env(STAGE_DIR)

# FLOORPLAN
set die_width 1700.0
set die_height 1540.0
set core_margin 10.0                     ;# die edge to the first row and column
set site CoreSite
set llr_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set extrinsic_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set forward_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set macro_gap 40.0                       ;# between the sides of neighbouring memories
set pin_keepout 60.0                     ;# free depth in front of every macro pin edge
set row_halo 3.78                        ;# rows kept off the macro outlines
set row_side_halo 3.84                   ;# 8 sites, so cell n-wells stay 1.8 um from the memories' (NW.b1)
set target_utilization 52.0
set utilization_tolerance 4.0

# PINS
set pin_layer Metal4
set pin_pitch 4.8
set pin_size {0.30 1.00}
set pin_group_margin 40.0                ;# from the die's east corner

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5

# POWER GRID
set rail_width 0.44
set memory_strap_layer Metal5
set memory_strap_width 2.0
set memory_strap_spacing 2.0
set memory_strap_pitch 24.0
set pin_strap_layer TopMetal1
set pin_strap_width 3.0
set pin_strap_spacing 3.0
set pin_strap_pitch 60.0

# SCAN
set flop_master sg13g2_dfrbpq_1
set scan_flop_master sg13g2_sdfrbpq_1
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set clock_gate_master sg13g2_slgcp_1
set chain_count 2
set chain_band 40.0                      ;# height of one sweep of a chain
set synchronizer_first_stages {*stage1$*}

# PLACEMENT
set place_density 0.60

# CHECKS
set asynchronous_inputs {rst_n}          ;# bounded by set_max_delay, with no port delay

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_limit 8                       ;# the kit's, clock nets included
set clock_cluster_size 7                 ;# one place in each leaf for a memory clock pin
set clock_max_skew 0.25                  ;# the tree's own bound, slow corner
set engine_skew_limit 0.30               ;# registers and memory clock pins, every corner
set insertion_limit 5.1
set hold_margin 0.15                     ;# routed SRAM input hold ends 0.08 ns below the estimate
set hold_buffer_limit 10.0               ;# percent of standard-cell area

# LAYOUT CELLS
# Repair and the tree may use the delay cells, which synthesis is kept from.
set layout_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_dlh* sg13g2_dllr* sg13g2_sdfbbp_1
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
set diode_master sg13g2_antennanp
# Decap cells fill the rows wherever they fit and plain fill cells take the gaps left over. They
# carry most of the Activ and Metal1 that the kit's density rules ask of the rows.
set fill_masters {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# GLOBAL ROUTING
set layer_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.30 Metal5 0.30}
set antenna_ratio_margin 30

# SPARE CELLS
# One island holds what the likeliest fixes of the control, exchange and address logic need
# (Dehradun-TDEC specification, Spare cells).
set spare_mix {sg13g2_inv_1 4 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_xor2_1 1 sg13g2_mux2_1 1
  sg13g2_a21o_1 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1 sg13g2_dfrbpq_1 2}
set spare_constants {sg13g2_tiehi 1 sg13g2_tielo 1}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8                   ;# the kit's fanout limit
set spare_rows 3
set spare_pitch {240.0 240.0}
set spare_offset {120.0 120.0}           ;# first grid point from the core's corner
set spare_island_count 33
set spare_reach 240.0                    ;# one grid pitch: largest distance from a standard cell to an island
