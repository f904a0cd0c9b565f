source flow/settings.tcl
open_stage 2_scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails under the top straps, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch \
  -offset [expr {$core_strap_pitch / 4}] -spacing [expr {$core_strap_pitch / 2 - $core_strap_width}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# the SRAM supplies run upright on Metal4, so Metal5 straps cross them and carry them up to the top straps
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_names -halo {1 1 1 1}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 3_pdn
