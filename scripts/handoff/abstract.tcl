# Abstract and netlist with supply connections of one level, from the final database

source [file join [file dirname [info script]] .. .. flow load.tcl]
read_libraries
read_db $build_dir/final.odb

# Fill and taps are left out, as in the final netlist.
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_master] $::env(SUPPLY_NETLIST)

# The slice's abstract is the one that its views hold and the top was built with.
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
