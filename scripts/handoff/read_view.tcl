# One delivered abstract or timing model, read alone in plain OpenROAD

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set file $::env(VIEW_FILE)
read_lef $platform/lef/asap7_tech_1x_201209.lef

# The file passes when it reads without a warning or an error and holds the level's cell.
if {[file extension $file] eq ".lef"} {
  set command read_lef
} else {
  set command read_liberty
}
if {[catch {tee -quiet -variable messages [list $command $file]} error]} {
  set messages "ERROR $error"
}
set problems [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
if {$command eq "read_lef"} {
  set found [expr {[[ord::get_db] findMaster $level] ne "NULL"}]
} else {
  set found [llength [get_lib_cells -quiet [file rootname [file tail $file]]/$level]]
}
if {[llength $problems] > 0 || !$found} {
  puts [join $problems \n]
  puts "view FAIL: $file: [llength $problems] warnings or errors, cell $level found $found"
  exit 1
}
puts "view PASS: $file read by $command, cell $level, no warning"
