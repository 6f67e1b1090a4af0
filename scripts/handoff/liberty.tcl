# Timing model of one level in one mode at one corner, from the final database

source [file join [file dirname [info script]] .. .. flow load.tcl]
set corner $::env(CORNER)
set liberty_file $::env(LIBERTY_FILE)

# As for the slice's views: no driving cells on the ports, since they would
# count in every arc, and one corner a session, since with several loaded the
# fast model gets the slow corner's clock-to-output. The top's shift file sets
# its driving cells without the port_drivers switch, so set_driving_cell does
# nothing while the constraints are read.
set ::port_drivers 0
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_checkpoint final
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
read_spef $build_dir/final.spef

write_timing_model -library_name [file rootname [file tail $liberty_file]] -cell_name $level $liberty_file
