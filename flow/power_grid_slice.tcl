# Slice power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source [file join [file dirname [info script]] load.tcl]
read_checkpoint 1_floorplan

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply bars join M5 straps at a third of the core's pitch,
# since each SRAM draws 4 mW through them
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap_m5_sram width] -spacing [dict get $strap_m5_sram spacing] \
  -pitch [dict get $strap_m5_sram pitch] -offset [dict get $strap_m5_sram offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_checkpoint_files 2_power_grid
report_stage 2_power_grid
