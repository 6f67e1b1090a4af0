# Scan chains stitched by location, and the scan enable tree

source [file join [file dirname [info script]] load.tcl]
read_checkpoint 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set first_chain 0
if {[info exists scan_first_chain]} {
  set first_chain $scan_first_chain
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_buffer {master name input output location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Scan flops with their places, in equal groups by x, one chain each
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [list $inst] [centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < 2 * $scan_chains} {
  error "$total scan flops are too few for $scan_chains chains"
}

# Each chain runs away from the scan pins' edge on its west half and back on
# its east half, so that both of its ends lie at that edge.
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set from_top [expr {$scan_edge eq "north"}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set group [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set middle [expr {[llength $group] / 2}]
  set order [concat [snake [lrange $group 0 [expr {$middle - 1}]] $band $from_top] \
    [snake [lrange $group $middle end] $band [expr {!$from_top}]]]

  # A chain must not end on the first stage of a synchronizer, whose input is
  # asynchronous.
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0 && [matches_any [[lindex $order $last] getName] $sync_first_stage]} {incr i -1} {
    set swap [lindex $order [expr {$i - 1}]]
    lset order [expr {$i - 1}] [lindex $order $last]
    lset order $last $swap
  }
  if {[matches_any [[lindex $order $last] getName] $sync_first_stage]} {
    error "chain $chain can only end on a synchronizer"
  }
  lappend chains $order
}

# Stitching; every scan output gets a buffer beside the chain's last flop
set chain 0
foreach order $chains {
  set index [expr {$first_chain + $chain}]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set previous [output_net $inst QN]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  set output [odb::dbNet_create $block "scan_out_${index}_chain"]
  $port connect $output
  add_buffer BUFx4_ASAP7_75t_R "scan_out_${index}_buffer" $previous $output [[lindex $order end] getLocation]
  set length 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [centre $from] x0 y0
    lassign [centre $to] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts [format "Chain %d: %d flops, %.0f um between flops, from %s to %s" $index [llength $order] \
    [expr {double($length) / [$block getDbUnitsPerMicron]}] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}

# Scan enable tree: a trunk buffer for each chain and one for the clock gates,
# and a leaf buffer for each run of sinks, in order along a chain or in columns
proc add_branch {name trunk_source sinks} {
  global block scan_leaf_fanout
  set trunk [odb::dbNet_create $block "scan_en_${name}_trunk"]
  set trunk_x 0
  set trunk_y 0
  set leaves 0
  for {set start 0} {$start < [llength $sinks]} {incr start $scan_leaf_fanout} {
    set run [lrange $sinks $start [expr {$start + $scan_leaf_fanout - 1}]]
    set leaf [odb::dbNet_create $block "scan_en_${name}_leaf_$leaves"]
    set x 0
    set y 0
    foreach pin $run {
      $pin disconnect
      $pin connect $leaf
      lassign [centre [$pin getInst]] cx cy
      incr x $cx
      incr y $cy
    }
    set x [expr {$x / [llength $run]}]
    set y [expr {$y / [llength $run]}]
    add_buffer BUFx4_ASAP7_75t_R "scan_en_${name}_leaf_${leaves}_buffer" $trunk $leaf [list $x $y]
    incr trunk_x $x
    incr trunk_y $y
    incr leaves
  }
  add_buffer BUFx12f_ASAP7_75t_R "scan_en_${name}_trunk_buffer" $trunk_source $trunk \
    [list [expr {$trunk_x / $leaves}] [expr {$trunk_y / $leaves}]]
  return $leaves
}

set scan_enable [port_net $scan_enable_port]
set chain 0
foreach order $chains {
  set leaves [add_branch chain$chain $scan_enable [lmap inst $order {$inst findITerm SE}]]
  puts "Scan enable: chain $chain has $leaves leaf buffers"
  incr chain
}

# Clock gates that the scan step opened; those that the RTL placed stay on the port
set gates {}
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend gates [concat [list $iterm] [centre $inst]]
  }
}
if {[llength $gates] > 0} {
  # Columns of equal count, each taken by y, so that every leaf's run is compact
  set columns [expr {int(ceil(sqrt(ceil(double([llength $gates]) / $scan_leaf_fanout))))}]
  set gates [lsort -integer -index 1 $gates]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $gates] / $columns}]
    set last [expr {($column + 1) * [llength $gates] / $columns - 1}]
    foreach gate [lsort -integer -index 2 [lrange $gates $first $last]] {
      lappend ordered [lindex $gate 0]
    }
  }
  set leaves [add_branch gates $scan_enable $ordered]
  puts "Scan enable: [llength $gates] clock gates under $leaves leaf buffers"
}
global_connect

check_constrained
write_checkpoint_files 5_scan_stitch
write_verilog $build_dir/5_scan_stitch.v
report_stage 5_scan_stitch
