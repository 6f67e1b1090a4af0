# Constraints of one level and mode with every value resolved, for tools that
# lack the sign-off command's SDC procedures

source [file join [file dirname [info script]] .. .. flow load.tcl]
set sdc_file $::env(SDC_FILE)
read_libraries
read_def $build_dir/final.def
read_spef $build_dir/final.spef

# The mode's port references are registers near the mean clock arrival of the
# routed tree, so the clocks are propagated before the file is read, as in
# the sign-off modes.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 4 $sdc_file.body

# The file holds bare numbers, so it states the kit's units first.
set body [open $sdc_file.body]
set out [open $sdc_file w]
puts $out "# $level, from $::env(SDC) with the values of the final layout resolved"
puts $out "set_units -time ps -capacitance fF"
fcopy $body $out
close $body
close $out
file delete $sdc_file.body
