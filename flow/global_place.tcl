# Timing-driven global placement

source [file join [file dirname [info script]] load.tcl]
read_checkpoint 3_scan_swap

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Scan enable gets its own tree after stitching, so the placer's repairs keep
# off it and its unbuffered paths are left out of the timing that steers them.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
$scan_enable setDoNotTouch 1
set_false_path -from [get_ports $scan_enable_port]

# Each tied input gets its own tie cell beside it
repair_tie_fanout -separation 0.5

# Tied pins of a block share a tie cell with their neighbours on the same edge,
# in runs of tie_run_pins, since one cell a pin filled the channel beside them.
# A constant has no slew or load limit to keep.
set runs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_TIEHIGH" && [$master getType] ne "CORE_TIELOW"
      && ![string match TIE* [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$output getNet] getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} {
    continue
  }
  set load [lindex $loads 0]
  if {![[[$load getInst] getMaster] isBlock]} {
    continue
  }
  set box [$load getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend runs [list [[$load getInst] getName] [$master getName] $x] [list $inst $load $x $y]
}
set ties_before 0
set ties_after 0
dict for {key pins} $runs {
  set pins [lsort -integer -index 3 $pins]
  incr ties_before [llength $pins]
  for {set start 0} {$start < [llength $pins]} {incr start $tie_run_pins} {
    set run [lrange $pins $start [expr {$start + $tie_run_pins - 1}]]
    lassign [lindex $run [expr {[llength $run] / 2}]] keeper
    set tie_net [[lindex [lmap iterm [$keeper getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    foreach pin $run {
      lassign $pin inst load
      if {$inst eq $keeper} {
        continue
      }
      set old_net [$load getNet]
      $load disconnect
      $load connect $tie_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
    }
    # Repair would split the run again, one cell a pin.
    $tie_net setDoNotTouch 1
    incr ties_after
  }
}
puts "Tie cells of block pins: $ties_before merged into $ties_after"

global_placement -timing_driven {*}$place_options -density $place_density
$scan_enable setDoNotTouch 0

estimate_parasitics -placement
write_checkpoint_files 4_global_place
report_stage 4_global_place
report_timing_summary 4_global_place
