# Clock tree below the clock mux and the root gates, then setup and hold repair at both corners

source [file join [file dirname [info script]] load.tcl]
read_checkpoint 6_detail_place $repair_corners

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  return [string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_plain_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Every port that switches meets a buffer of its own at the edge.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Each output port's buffer starts at its pin, so that the pin sees the
# buffer's own edge. Left to the placer, some output buffers of the slice
# ended 50 um from their pins, and the top had to buffer those nets again.
# Input buffers stay where the placer puts them: at their pins they sped up
# the input paths and took more hold cells than they saved.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![is_plain_buffer $inst]} {
    continue
  }
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Output port buffers placed at their pins: $moved"
detailed_placement

# Root cells at the centre of the registers, so that every branch starts from
# the middle of the block
if {[llength $clock_root_cells] > 0} {
  set x 0
  set y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      lassign [centre $inst] cx cy
      incr x $cx
      incr y $cy
      incr count
    }
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  foreach name $clock_root_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no clock root cell $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "Clock root: %d cells at %.2f %.2f um" [llength $clock_root_cells] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  detailed_placement
}

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers around them. Their clock pins wait off the net and
# hang on the tree beside the nearest register once it stands.
set late_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $late_clock_masters} {
    continue
  }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} {
    set clock_pin [$inst findITerm clk]
  }
  set net [$clock_pin getNet]
  set partners {}
  foreach iterm [$net getITerms] {
    if {[is_register [$iterm getInst]]} {
      lappend partners [$iterm getInst]
    }
  }
  if {[llength $partners] == 0} {
    error "[$inst getName] shares its clock net [$net getName] with no register"
  }
  $clock_pin disconnect
  lappend late_clocks [list $clock_pin $partners]
}

clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew

foreach late $late_clocks {
  lassign $late clock_pin partners
  set box [$clock_pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach inst $partners {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $px) + abs($cy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  # A buffer of its own beside the leaf's driver keeps the leaf's slew, which
  # the macro's clock pin would spoil, and gives the macro the same latency.
  set leaf [[$best findITerm CLK] getNet]
  set driver [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set leaf_buffer [$driver getInst]
  set source [[$leaf_buffer findITerm A] getNet]
  set name "[[$clock_pin getInst] getName]_clock"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "Late clock: %s/%s on %s, a copy of %s beside %s" [[$clock_pin getInst] getName] \
    [[$clock_pin getMTerm] getName] [$source getName] [$leaf_buffer getName] [$best getName]]
}
if {[llength $late_clocks] > 0} {
  global_connect
  detailed_placement
}

# Chains stitched again by clock leaf. Neighbours on different leaves differ
# in clock arrival by up to the tree's skew, and each such hop took hold cells
# in shift. Each chain keeps its flops and both ends; its leaves are walked as
# the stitch walked its flops, and each leaf's flops nearest first. Its first
# and last flop stay, since the repairs may have rebuilt the scan-out path.
proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# The flop that drives a pin through buffers and pairs of inverters, which
# the repairs may put between neighbours, or ""
proc scan_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_scan_flop $driver]} {
      if {$inversions % 2} {
        error "[[$iterm getInst] getName] takes the inverse of [$driver getName]"
      }
      return $driver
    }
    if {[is_inverter $driver]} {
      incr inversions
    } elseif {![is_plain_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set successor {}
set heads {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    lappend heads $inst
  } else {
    dict set successor [$source getName] $inst
  }
}

set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set from_top [expr {$scan_edge eq "north"}]
set touched {}
foreach head $heads {
  set order [list $head]
  while {[dict exists $successor [[lindex $order end] getName]]} {
    lappend order [dict get $successor [[lindex $order end] getName]]
  }
  if {[llength $order] < 3} {
    error "chain from [$head getName] has [llength $order] flops"
  }
  set tail [lindex $order end]

  # Leaves in the stitch's order, by their flops' centre
  set leaves {}
  foreach inst [lrange $order 1 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {leaf insts} $leaves {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [centre $inst] cx cy
      incr x $cx
      incr y $cy
    }
    lappend groups [list $insts [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  }
  set groups [lsort -integer -index 1 $groups]
  set middle [expr {[llength $groups] / 2}]
  set walk [concat [snake [lrange $groups 0 [expr {$middle - 1}]] $band $from_top] \
    [snake [lrange $groups $middle end] $band [expr {!$from_top}]]]

  # Within a leaf, nearest flop first from where the chain stands
  set new_order [list $head]
  lassign [centre $head] px py
  foreach insts $walk {
    while {[llength $insts] > 0} {
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $insts]} {incr i} {
        lassign [centre [lindex $insts $i]] cx cy
        set distance [expr {abs($cx - $px) + abs($cy - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $insts $best]
      set insts [lreplace $insts $best $best]
      lappend new_order $inst
      lassign [centre $inst] px py
    }
  }

  lappend new_order $tail

  # Stitching
  foreach inst [lrange $order 1 end] {
    set scan_in [$inst findITerm SI]
    lappend touched [[$scan_in getNet] getName]
    $scan_in disconnect
  }
  set previous [[output_iterm $head] getNet]
  foreach inst [lrange $new_order 1 end] {
    [$inst findITerm SI] connect $previous
    set previous [[output_iterm $inst] getNet]
  }

  set hops {}
  foreach chain [list $order $new_order] {
    set count 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
        incr count
      }
    }
    lappend hops $count
  }
  puts [format "Chain from %s: %d flops on %d leaves, hops between leaves %d, %d before" [$head getName] \
    [llength $new_order] [dict size $leaves] [lindex $hops 1] [lindex $hops 0]]
}

# Buffers and inverters that only fed the old stitch go, with their nets.
set removed 0
while {[llength $touched] > 0} {
  set net [$block findNet [lindex $touched end]]
  set touched [lrange $touched 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength [$net getITerms]] != 1 || [llength $drivers] != 1} {
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  if {![is_plain_buffer $inst] && ![is_inverter $inst]} {
    continue
  }
  lappend touched [[[$inst findITerm A] getNet] getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "Scan chains stitched by clock leaf: [llength $heads], $removed buffers and inverters of the old stitch removed"
detailed_placement

# Port budgets follow the tree, so the constraints are read again on it.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold: the kit's delay cells join the buffers
if {"7_clock_tree" in $hold_repair_stages} {
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
  set_flow_dont_use

  # Delay cells on long wires can break the slew limit, which hold repair does
  # not heed. Mending the slew takes back some hold, which plain buffers restore.
  repair_design
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_checkpoint_files 7_clock_tree
report_stage 7_clock_tree
report_corner_timing 7_clock_tree $repair_corners
