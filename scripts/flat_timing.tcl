# Flat timing of the top with every slice as its netlist, one mode and corner a session

set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set process [dict get {slow SS fast FF} $corner]
set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]

# Libraries of the corner; the SRAM has a typical view only
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Both levels' netlists, linked from the top
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tub
set slices [lsort [lmap cell [get_cells -filter "ref_name == tub_slice"] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  error "expected eight slice instances, found [llength $slices]"
}

proc read_parasitics {} {
  global slices
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}

# As in the slice's own constraints: the SRAMs have a typical view only, so
# their delays get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Routed parasitics follow the built tree, so the port budgets are set
# against the propagated clocks; placement estimates come before the tree.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
if {$mode eq "func"} {
  # Function mode keeps reading its constraints before the parasitics, so
  # that its figures stay those of the earlier runs.
  read_sdc $::env(SDC)
} else {
  # OpenSTA passes no rising edge through a clock gate whose test enable is
  # held at 1, so in shift every register behind a gate would go untimed. The
  # test enables of the gates are set to don't care first: scan_en then still
  # holds the scan flops and the clock muxes, but no longer the gates.
  set test_enables {}
  if {$mode eq "shift"} {
    foreach pin [get_pins -hierarchical */SE] {
      if {[string match ICG* [get_property [$pin instance] ref_name]] && [sta::pin_sim_logic_value $pin] eq "X"} {
        lappend test_enables $pin
      }
    }
    if {[llength $test_enables] == 0} {
      error "no clock gate test enable found"
    }
    set_logic_dc $test_enables
  }

  # The test modes read the parasitics first, as sign-off does, so that the
  # mean clock arrivals that their constraints measure are those of the
  # routed tree. Every warning while reading the constraints counts, except
  # the one that each don't care above gives once scan_en is held.
  read_parasitics
  sta::redirect_string_begin
  read_sdc $::env(SDC)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set free_pins {}
  foreach pin $test_enables {
    dict set free_pins [get_full_name $pin] 1
  }
  set warnings {}
  set overridden 0
  set overruled {^Warning 1521: propagated logic value 1 differs from constraint value of X on pin (\S+)\.$}
  foreach line [split $messages \n] {
    if {[regexp $overruled $line -> pin] && [dict exists $free_pins $pin]} {
      incr overridden
    } elseif {[regexp {^(Warning|Error)} $line]} {
      lappend warnings $line
    }
  }
}

if {$::clock_tree_built} {
  set real_clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      lappend real_clocks $clock
    }
  }
  set_propagated_clock $real_clocks
}
if {$mode eq "func"} {
  read_parasitics
}

# Slack, both checks at this corner
set results [open $out/$prefix$corner.txt w]
foreach {check kind} {max setup min hold} {
  puts $results [format "%s_wns_ps %.1f" $kind [worst_slack -$check]]
  puts $results [format "%s_tns_ps %.1f" $kind [total_negative_slack -$check]]
  report_checks -path_delay $check -sort_by_slack -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} > $out/$prefix${corner}_$kind.rpt
}

# Test modes: the warnings, and the clocks that rise at each register and SRAM
# clock pin
if {$mode ne "func"} {
  puts $results [format "sdc_warnings %d" [llength $warnings]]
  puts $results [format "test_enables_dont_care %d" [llength $test_enables]]
  puts $results [format "test_enables_held_by_scan_en %d" $overridden]
  set listing [open $out/$prefix${corner}_clock_pins.txt w]
  set clocked 0
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    set clocks [lsort -unique [lmap {- clock} [regexp -all -inline {\((\S+) [\^v]\) r -?[0-9.]+:} $text] {set clock}]]
    if {[llength $clocks] == 0} {
      incr unclocked
      set clocks none
    } else {
      incr clocked
    }
    puts $listing "[join $clocks ,] [get_full_name $pin]"
  }
  close $listing
  puts $results [format "clocked_registers %d" $clocked]
  puts $results [format "unclocked_registers %d" $unclocked]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$prefix${corner}_drv.rpt
  close $results
  puts "flat timing $mode $corner done"
  exit
}

# Register to register alone, the scan ports' budgets aside
set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max \
  -group_path_count 1 -sort_by_slack]
set internal [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]
puts $results [format "setup_internal_wns_ps %.1f" $internal]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${corner}_drv.rpt

# Core clock arrival at every register of both levels, midway between early
# and late. The spread of the arrivals is the skew that the target bounds,
# whatever pairs of registers talk.
proc clock_arrival {pin} {
  # In this release with_output_to_variable takes no report text.
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set arrivals {}
set top_registers 0
set slice_registers 0
set unclocked 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  lassign $arrival early late
  lappend arrivals [list [expr {($early + $late) / 2}] $name $early $late]
  if {[string match u_slice*/* $name]} {
    incr slice_registers
  } else {
    incr top_registers
  }
}
if {[llength $arrivals] == 0} {
  error "no register has a clk arrival"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set early_values [lmap arrival $arrivals {lindex $arrival 2}]
set late_values [lmap arrival $arrivals {lindex $arrival 3}]
puts $results [format "clk_registers %d" [llength $arrivals]]
puts $results [format "clk_top_registers %d" $top_registers]
puts $results [format "clk_slice_registers %d" $slice_registers]
puts $results [format "clk_unclocked_registers %d" $unclocked]
puts $results [format "clk_earliest_ps %.1f %s" $earliest $earliest_pin]
puts $results [format "clk_latest_ps %.1f %s" $latest $latest_pin]
puts $results [format "clk_skew_ps %.1f" [expr {$latest - $earliest}]]
puts $results [format "clk_skew_ocv_ps %.1f" [expr {[tcl::mathfunc::max {*}$late_values] - [tcl::mathfunc::min {*}$early_values]}]]
set listing [open $out/${corner}_clock_arrivals.txt w]
foreach arrival $arrivals {
  lassign $arrival middle name early late
  puts $listing [format "%.1f %.1f %.1f %s" $middle $early $late $name]
}
close $listing
close $results
puts "flat timing $corner done"
