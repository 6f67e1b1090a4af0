# Leakage recovery on the routed database: cells with slack to spare go to a
# higher threshold voltage, which keeps their footprint, pins and wires

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_checkpoint $leakage_from $route_corners
read_spef $build_dir/$leakage_from.spef
set_thread_count $route_threads
report_corner_timing ${leakage_stage}_before $route_corners w

set block [ord::get_db_block]
set higher_vt {SL L L R}
set setup_floor $leakage_setup_margin

proc signal_pins {inst {direction any}} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$direction eq "output" && ![$iterm isOutputSignal]} {
      continue
    }
    lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

proc worst_pin_slack {inst check} {
  set worst 1e30
  foreach pin [signal_pins $inst] {
    set slack [get_property $pin slack_$check]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc output_slew {inst} {
  set worst 0.0
  foreach pin [signal_pins $inst output] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Fill and taps keep their cells, and so do the clock tree, its gates and the
# clock mux, since a slower buffer there moves the clock of every register
# below it, and the drivers of output ports, whose load lies in the level
# above. Registers do change: their clock pins load the tree alike on either
# threshold.
proc recoverable {inst} {
  global dont_touch_cells
  if {[$inst isDoNotTouch] || [matches_any [$inst getName] $dont_touch_cells]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(SL|L)$} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]
        && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

# Candidates go in order of their setup slack, most first. A swap stands only
# if every pin of the cell keeps the setup margin at the slow corner, hold
# does not fall under its margin (or under its old value where that was
# lower), and the output slew stays within the settings' bound. Port paths
# count like the rest, since the top is laid out after the slice from the
# slice's new timing views. The scan flops are kept out of repair, so
# replace_cell warns on each of them.
set swapped {}
foreach step {1 2} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[recoverable $inst]} {
      set slack [worst_pin_slack $inst max]
      if {$slack >= $setup_floor} {
        lappend candidates [list $inst $slack]
      }
    }
  }
  set kept 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set inst [lindex $candidate 0]
    set master [[$inst getMaster] getName]
    regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt
    set hold_before [worst_pin_slack $inst min]
    replace_cell [$inst getName] $base[dict get $higher_vt $vt]
    if {[worst_pin_slack $inst max] >= $setup_floor
        && [worst_pin_slack $inst min] >= min($hold_before, $hold_margin)
        && [output_slew $inst] <= $leakage_max_slew} {
      dict lappend swapped [$inst getName] $master
      incr kept
    } else {
      replace_cell [$inst getName] $master
    }
  }
  puts "leakage step $step: $kept of [llength $candidates] candidates moved to a higher threshold"
}

# A slower cell also slows the slews into the cells after it, so a path that
# none of the swapped cells' own pins showed can lose slack. Swaps on any
# path under the floor go back, last first.
for {set round 1} {$round <= 5} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 1000 \
    -endpoint_path_count 1]
  set undone 0
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set name [file dirname [get_full_name $pin]]
      if {[dict exists $swapped $name]} {
        set masters [dict get $swapped $name]
        replace_cell $name [lindex $masters end]
        if {[llength $masters] > 1} {
          dict set swapped $name [lrange $masters 0 end-1]
        } else {
          dict unset swapped $name
        }
        incr undone
      }
    }
  }
  puts "leakage round $round: [llength $paths] paths under the floor, $undone swaps undone"
  if {$undone == 0} {
    break
  }
}

# Limits and counts
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $violators
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
puts "leakage: [dict size $swapped] cells changed; cells by threshold after: $counts"

write_checkpoint_files $leakage_stage
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/final.v
file copy -force $build_dir/$leakage_from.spef $build_dir/final.spef

report_stage $leakage_stage
report_corner_timing $leakage_stage $route_corners
