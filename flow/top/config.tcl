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
set signal_layers Metal1-Metal5
set clock_layers Metal1-TopMetal1

# POWER GRID
set rail_width 0.44
set supply_strap_layer TopMetal2         ;# horizontal, fed at both ends
set supply_strap_width 10.0
set supply_strap_pitch 100.0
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
