# Top power grid: rails where the top has cells, M7 straps over everything
# with the slices' M6 pins joined to them, and an M8/M9 mesh for the bumps

source [file join [file dirname [info script]] load.tcl]
read_checkpoint 1_floorplan

proc straps {grid layer strap} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top has no M5 or M6 straps, which would cross the slices' pins on those
# layers. Its rails reach the M7 straps by stacked vias. The M9 straps are the
# supply pins until the bumps come.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
straps core M7 $strap_m7
straps core M8 $strap_m8
straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the kit's cut spacing above M6: the V6 cuts of
# the rails' stacked vias stood 34 nm apart against the 45 nm that the deck
# wants (run 09), so they and the M8-to-M9 cuts get a wider pitch.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slices -macro -cells $macro_masters -voltage_domains CORE -halo [concat $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_checkpoint_files 2_power_grid
report_stage 2_power_grid
