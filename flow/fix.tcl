# Last fixes on the top's final database, found on its extracted wires after leakage recovery, with only the nets
# that they touch routed again:
# - an input port that still drives logic without a buffer of its own gets one (the port buffering skips a port
#   whose loads include a clock gate's enable, since the gates are kept untouched);
# - a slice input pin over its slew limit, on a net driven straight by another slice's output pin, gets a buffer
#   next to the driving pin: the driver lies inside the slice, and a buffer's input takes that slew, which the
#   receiving slice's pin does not;
# - any other pin over its slew limit, at the end of a long wire that the ECO's repair left whole, gets a buffer
#   halfway along the wire; a driving pin over its limit, halfway to its farthest load;
# - hold is repaired up to a margin of its own (settings).
# The stage fails when any slew, capacitance or fanout violator is left.

source [file join [file dirname [info script]] load.tcl]
set fix_stage 11_fix
set ::clock_tree_built 1
read_checkpoint $leakage_stage $route_corners
read_spef $build_dir/$leakage_from.spef
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
report_corner_timing ${fix_stage}_before $route_corners w

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Changes from here on are routed incrementally.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental

# Input ports without a buffer
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$bterm getName]
  if {$name in {clk pclk tclk scan_en test_mode}} {
    # Clocks have their tree; the static test controls are held by case analysis in every mode.
    continue
  }
  # A port passes when it meets only buffers (a port buffer, or a hold or repair buffer ahead of one).
  set loads [$net getITerms]
  set logic {}
  foreach iterm $loads {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend logic [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $logic] == 0} {
    continue
  }
  # The clock gates among the loads are untouched while the buffer goes in.
  set gates {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend gates $inst
    }
  }
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  # The buffer takes only the logic pins; the buffers already on the port keep their wires and timing. These
  # paths were closed without it, so it is a fast one.
  # Bus brackets in an instance name do not survive the parasitics' name map.
  regsub -all {[][]} $name _ base
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $logic -location [list $x $y] \
    -buffer_name ${base}_port_buffer -net_name ${base}_buffered]
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  puts "fix: input $name drove [llength $logic] logic pins without a buffer ([join $logic {, }]); [get_full_name $buffer] inserted"
  lappend touched [$net getName] [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}

# Slice inputs over their slew limit on slice-to-slice nets
with_output_to_variable report {report_check_types -max_slew -violators}
set over {}
foreach {- pin} [regexp -all -inline -line {^(u_slice\d+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  lappend over $pin
}
foreach pin [lsort -unique $over] {
  set iterm [$block findITerm $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "tub_slice"} {
    error "fix: $pin is over its slew limit on a net that no slice drives"
  }
  # The slice-to-slice nets are kept untouched by the flow; this one is opened for the buffer and closed again.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  lassign [iterm_location $driver] dx dy
  lassign [iterm_location $iterm] lx ly
  # A quarter of the way from the driving pin to the receiving one, in the channel between them
  set x [expr {($dx + ($lx - $dx) / 4.0) / $dbu}]
  set y [expr {($dy + ($ly - $dy) / 4.0) / $dbu}]
  set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [list $pin] -location [list $x $y] \
    -buffer_name slew_buffer -net_name slew_net]
  $net setDoNotTouch $kept
  puts "fix: $pin over its slew limit, driven by [[$driver getInst] getName]/[[$driver getMTerm] getName];\
 [get_full_name $buffer] inserted"
  lappend touched [$net getName] [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}

# Other pins over their slew limit sit at the end of a long wire that repair could not split;
# a buffer halfway along it takes the pin.
with_output_to_variable report {report_check_types -max_slew -violators}
set over {}
foreach {- pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  if {[regexp {^u_slice\d+/} $pin]} {
    continue
  }
  set iterm [$block findITerm $pin]
  if {[$iterm isOutputSignal]} {
    # A driving pin over its limit carries too long a wire: the buffer goes halfway to its farthest load, which
    # takes that part of the wire off the driver.
    lassign [iterm_location $iterm] dx dy
    set farthest {}
    set distance -1
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      lassign [iterm_location $load] lx ly
      set d [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$d > $distance} {
        set distance $d
        set farthest [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    if {$farthest eq ""} {
      error "fix: $pin is over its slew limit on a net without a load"
    }
    set pin $farthest
  }
  lappend over $pin
}
foreach pin [lsort -unique $over] {
  set iterm [$block findITerm $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "fix: $pin is over its slew limit on a net without a driving cell"
  }
  lassign [iterm_location $driver] dx dy
  lassign [iterm_location $iterm] lx ly
  set x [expr {($dx + $lx) / 2.0 / $dbu}]
  set y [expr {($dy + $ly) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [list $pin] -location [list $x $y] \
    -buffer_name slew_buffer -net_name slew_net]
  puts "fix: $pin over its slew limit, driven by [[$driver getInst] getName]/[[$driver getMTerm] getName];\
 [get_full_name $buffer] inserted"
  lappend touched [$net getName] [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}
puts "fix: [expr {[llength $touched] / 2}] buffers inserted"

# Hold on the extracted wires, up to a margin above the ECO's: the repair removes the wires of the nets that it
# changes, and the incremental route below wires them again.
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $fix_hold_margin {*}$::hold_repair_options
set_flow_dont_use
puts "fix: hold repair to $fix_hold_margin ps added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# The new cells are legalized around the rest, which stays where it is, and only the touched nets are routed again.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
for {set round 1} {1} {incr round} {
  detailed_route -output_drc $build_dir/$fix_stage.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
  set report [open $build_dir/$fix_stage.drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  if {$violations == 0} {
    break
  }
  if {$round == $route_rounds} {
    error "$violations router violations left after $round rounds"
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$fix_stage.spef
read_spef $build_dir/$fix_stage.spef
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $violators
set left [regexp -all {VIOLATED} $violators]

write_checkpoint_files $fix_stage
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/final.v
file copy -force $build_dir/$fix_stage.spef $build_dir/final.spef

report_stage $fix_stage
report_corner_timing $fix_stage $route_corners
if {$left > 0} {
  error "$left slew, capacitance or fanout violators left"
}
