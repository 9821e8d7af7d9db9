source [file join [file dirname [info script]] load.tcl]

read_stage 3_scan

# SUPPLY NETS
# The memories' array supply VDDARRAY! runs at the core voltage.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the vertical TopMetal1 straps, which are the engine's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $pin_strap_layer -width $pin_strap_width -spacing $pin_strap_spacing \
  -pitch $pin_strap_pitch -offset [expr {$pin_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $pin_strap_layer]

# MEMORY GRID
# The memories' supply pins are vertical Metal4 stripes. Horizontal Metal5
# straps cross every one of them and join the TopMetal1 straps above.
define_pdn_grid -macro -name memories -cells [list $llr_master $extrinsic_master $forward_master] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer $memory_strap_layer -width $memory_strap_width \
  -spacing $memory_strap_spacing -pitch $memory_strap_pitch -offset [expr {$memory_strap_pitch / 2}]
add_pdn_connect -grid memories -layers [list Metal4 $memory_strap_layer]
add_pdn_connect -grid memories -layers [list $memory_strap_layer $pin_strap_layer]

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 4_grid
