# Global route judged for congestion and timing, repair on its wires, then
# detailed route and fill

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_checkpoint 7_clock_tree $route_corners
set_thread_count $route_threads

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route; overflow stops the run here
global_route -congestion_report_file $build_dir/8_route.congestion.rpt
estimate_parasitics -global_routing
report_corner_timing 8_global_route $route_corners w

# Repair on the global routes
global_route -start_incremental
repair_design
# Setup repair adds no hold cells here: hold read on global routes swung by up
# to 90 ps from the extracted wires (run 23), and is repaired on those.
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 0
if {"8_route" in $hold_repair_stages} {
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
  set_flow_dont_use

  # Delay cells on long wires can break the slew limit, which hold repair does
  # not heed. Mending the slew takes back some hold, which plain buffers restore.
  repair_design
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_route.congestion.rpt
estimate_parasitics -global_routing
report_corner_timing 8_global_route_repaired $route_corners w

# The kit's technology LEF has no antenna rules, so this finds nothing on
# ASAP7 and stays for the rules of a later kit.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# A route that ends with violations goes on from its own wires, and a route
# that still has them after the last round stops the run.
for {set round 1} {1} {incr round} {
  detailed_route -output_drc $build_dir/8_route.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
  set report [open $build_dir/8_route.drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  if {$violations == 0} {
    break
  }
  if {$round == $route_rounds} {
    error "$violations router violations left after $round rounds"
  }
}

# Fill after routing has plain fillers only, which have no metal above the rails.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_checkpoint_files 8_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_route.spef
read_spef $build_dir/8_route.spef
report_stage 8_route
report_corner_timing 8_route $route_corners
