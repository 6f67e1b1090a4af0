# Last repairs on the routed database: setup and hold on extracted wires, the
# changed cells placed and routed again around the rest

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_checkpoint 8_route $route_corners
read_spef $build_dir/8_route.spef
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
report_corner_timing 9_eco_before $route_corners w

set block [ord::get_db_block]

# Each round repairs on the extracted wires of the last route. A round that
# leaves setup under the margin at the slow corner, or a slew, capacitance or
# fanout violation, is followed by another, up to the settings' number of
# rounds, since the new route can lengthen wires that the repair had mended.
set eco_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
for {set eco_round 1} {1} {incr eco_round} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_margin
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
  set_flow_dont_use

  # Delay cells on long wires can break the slew limit, which hold repair does
  # not heed. Mending the slew takes back some hold, which plain buffers restore.
  repair_design
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options

  # Only new and resized cells move; the rest stay locked while they are legalized.
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO round $eco_round: $changed cells new or resized"
  global_route -end_incremental

  # A route that ends with violations goes on from its own wires, and a route
  # that still has them after the last round stops the run.
  for {set round 1} {1} {incr round} {
    detailed_route -output_drc $build_dir/9_eco.drc.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
    set report [open $build_dir/9_eco.drc.rpt]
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
  write_spef $build_dir/9_eco.spef
  read_spef $build_dir/9_eco.spef
  set worst [worst_slack -max -corner slow]
  with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set violators [regexp -all {VIOLATED} $electrical]
  puts [format "ECO round %d: worst setup slack at the slow corner %.1f ps, %d slew, capacitance or fanout violators" \
    $eco_round $worst $violators]
  if {($worst >= $eco_margin && $violators == 0) || $eco_round >= $rounds} {
    break
  }
}

write_checkpoint_files 9_eco

report_stage 9_eco
report_corner_timing 9_eco $route_corners
