# Libraries, design and checkpoints of one level

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings/$level.tcl
file mkdir $build_dir

# Technology and cells
set vt_names {R RVT L LVT SL SLVT}
set vt_list {R L SL}
if {[info exists ::env(VT_LIST)]} {
  set vt_list $::env(VT_LIST)
}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  if {$master eq "tub_slice"} {
    lappend lef_files $::env(SLICE_LEF)
  } else {
    lappend lef_files $platform/lef/$master.lef
  }
}

proc corner_libraries {corner} {
  global platform vt_list vt_names macro_masters
  set process [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $vt_list {
    set name [dict get $vt_names $vt]
    foreach group {AO OA SIMPLE} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${process}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${name}_${process}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    if {$master eq "tub_slice"} {
      lappend files $::env(SLICE_LIB_[string toupper $corner])
    } else {
      # The SRAM has a typical view only, used at every corner.
      lappend files $platform/lib/NLDM/$master.lib
    }
  }
  return $files
}

# One corner, or from the clock tree on, each of the repair corners with its
# own libraries in one session
proc read_libraries {{corners {}}} {
  global lef_files corner
  foreach file $lef_files {
    read_lef $file
  }
  if {[llength $corners] == 0} {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach name $corners {
    foreach file [corner_libraries $name] {
      read_liberty -corner $name $file
    }
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# One half of a scan chain: bands of rows in turn from the given end, each band
# walked east and west alternately
proc snake {flops band from_top} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$from_top} {
    set keys [lreverse $keys]
  }
  set order {}
  set direction -increasing
  foreach key $keys {
    foreach flop [lsort -integer $direction -index 1 [dict get $bands $key]] {
      lappend order [lindex $flop 0]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

# Cells that neither repair nor placement may add. DFFHQx4 has no scan
# twin, and the scan flops go in only by the scan swap.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um; the tree is built on M5.
  set_wire_rc -clock -layer M5
}

# Constraints. A name that matches nothing stops the flow, since the
# constraint it belongs to would silently drop out.
proc read_constraints {} {
  with_output_to_variable messages {read_sdc $::env(SDC)}
  puts -nonewline $messages
  set unmatched [lsearch -all -inline -regexp [split $messages \n] {not found|keeps nothing|matches nothing}]
  if {[llength $unmatched] > 0} {
    error "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
}

proc check_constrained {} {
  with_output_to_variable messages {check_setup -verbose -unconstrained_endpoints}
  puts -nonewline $messages
  if {[regexp {unconstrained endpoint} $messages]} {
    error "unconstrained endpoints"
  }
}

proc read_checkpoint {stage {corners {}}} {
  global build_dir
  read_libraries $corners
  read_db $build_dir/$stage.odb
  # Settings of the router in use, which plain OpenROAD lacks
  set ::hold_repair_options {}
  if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
  }
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_parasitics
  set_flow_dont_use
}

proc write_checkpoint_files {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Reports
proc report_stage {stage} {
  global build_dir
  set file $build_dir/$stage.rpt
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    # Fill is left out, taps count in the area
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
    set name [$master getName]
    if {[string match DFF* $name] || [string match SDF* $name]} {
      incr flops
    }
    if {[string match SDF* $name]} {
      incr scan_flops
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set lines {}
  lappend lines [format "stage %s of %s" $stage [$block getName]]
  lappend lines [format "core %.2f x %.2f um, %.0f um2" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
  lappend lines [format "cells %d, flops %d, scan flops %d" $cells $flops $scan_flops]
  lappend lines [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $utilization]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

proc report_timing_summary {stage} {
  global build_dir
  set file $build_dir/$stage.timing.rpt
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
  }
  set out [open $file w]
  puts $out $paths
  close $out
  # The kit's Liberty sets the time unit to ps.
  set lines [list [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
    [worst_slack -max] [total_negative_slack -max]]]
  with_output_to_variable worst {report_checks -path_delay max -group_path_count 1}
  set groups {}
  foreach line [split $worst \n] {
    regexp {^Path Group: (.+)$} $line -> group
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      lappend groups "$group $slack"
    }
  }
  lappend lines "worst setup slack by group (ps): [join $groups {, }]"
  set out [open $build_dir/$stage.rpt a]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

# Routing tracks: the kit's, but for the offset of M6. A slice mirrored about
# x keeps its M4 and M6 pins on the top's tracks only if the two layers'
# offsets agree modulo 0.008 um, and the kit has 0.012 on M4 against 0.016 on
# M6, so M6 starts at 0.012 in both levels.
proc make_level_tracks {} {
  global platform
  source $platform/openRoad/make_tracks.tcl
  set layer [[ord::get_db_tech] findLayer M6]
  odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $layer]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
}

# Setup and hold by corner, and the skew of each clock, from the clock tree on
proc report_corner_timing {stage corners {access a}} {
  global build_dir
  set lines {}
  foreach name $corners {
    lappend lines [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $name \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
      [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
  }
  with_output_to_variable skew {report_clock_skew -setup}
  foreach line [split $skew \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set current $clock
    }
    if {[info exists current] && [regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> value]} {
      lappend lines "clock $current skew $value ps"
    }
  }
  set out [open $build_dir/$stage.rpt $access]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]

  set out [open $build_dir/$stage.timing.rpt w]
  foreach name $corners {
    foreach delay {max min} {
      with_output_to_variable paths {
        report_checks -path_delay $delay -corner $name -group_path_count 5 -format full_clock_expanded \
          -fields {fanout cap slew}
      }
      puts $out "==== $name $delay\n$paths"
    }
  }
  puts $out $skew
  close $out
}
