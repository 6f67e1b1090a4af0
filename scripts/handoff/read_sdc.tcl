# A delivered SDC read with the delivered netlist in a fresh session

source [file join [file dirname [info script]] .. .. flow load.tcl]
set sdc_file $::env(SDC_FILE)
read_libraries
read_verilog $::env(NETLIST)
link_design $level

# Any warning, such as an object that matches nothing, fails the file.
if {[catch {tee -quiet -variable messages [list read_sdc $sdc_file]} error]} {
  puts "sdc FAIL: $sdc_file: $error"
  exit 1
}
set problems [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|not found}]
set clocks [llength [all_clocks]]
if {[llength $problems] > 0 || $clocks == 0} {
  puts [join $problems \n]
  puts "sdc FAIL: $sdc_file: [llength $problems] warnings or errors, $clocks clocks"
  exit 1
}
puts "sdc PASS: $sdc_file read with $::env(NETLIST), $clocks clocks, no warning"
