# Static IR drop of one level, in shift with random data in every chain or in
# function with the activity of the testbench's workload

source [file join [file dirname [info script]] .. flow load.tcl]
set out $::env(OUT_DIR)
set scale $::env(PEAK_SCALE)
file mkdir $out

# The layout comes from the DEF, which any release of the tools reads.
set ::clock_tree_built 1
foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF)
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_parasitics

# The kit gives M8 and M9 no resistance, so the solver would stop on the
# top's mesh; these are the extraction rules' figures.
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  }
}

if {$::env(MODE) eq "shift"} {
  # Shift activity: every scan flop takes a random bit on each edge of its
  # group clock, so its output changes on half of them. Other inputs stand still.
  set flops [get_cells -filter "ref_name =~ SDFH*"]
  set_power_activity -input -activity 0
  foreach port [get_ports scan_in*] {
    set_power_activity -input_ports $port -activity 0.5 -duty 0.5
  }
  set groups {}
  foreach flop $flops {
    set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] == 0} {
      error "scan flop [get_full_name $flop] has no clock in shift"
    }
    dict lappend groups [get_name [lindex $clocks 0]] [get_pins -of_objects $flop -filter "lib_pin_name == QN"]
  }
  dict for {clock pins} $groups {
    set_power_activity -pins $pins -activity 0.5 -duty 0.5 -clock [get_clocks $clock]
    puts "shift activity: [llength $pins] scan flops on $clock"
  }
} else {
  # Function: one set_power_activity a driving pin and input port, from the
  # gate-level workload run
  set clock [get_clocks clk]
  source $::env(ACTIVITY)

  # Each SRAM at the specification's figure for an access every cycle, in
  # place of its Liberty model's clock-pin energy
  set srams [get_cells -filter "ref_name == fakeram7_64x256"]
  foreach sram $srams {
    set_pdnsim_inst_power -inst [get_full_name $sram] -power $::env(SRAM_POWER_W)
  }
}

# A slice in the top draws its own power through its supply pins
if {[info exists ::env(BLOCK_POWER_W)]} {
  foreach block [get_cells -filter "ref_name == tub_slice"] {
    set_pdnsim_inst_power -inst [get_full_name $block] -power $::env(BLOCK_POWER_W)
  }
}

with_output_to_variable power {report_power -digits 6}
set report [open $out/power.rpt w]
puts $report $power
close $report
set results [open $out/results.txt w]
foreach line [split $power \n] {
  if {[regexp {^(Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    puts $results [format "%s_power_w %.9f" [string tolower $group] $total]
  }
}
if {[info exists srams]} {
  puts $results [format "sram_count %d" [llength $srams]]
}

# Feed points: the level's own supply pins, or for the top a vsrc file of its
# bumps. The supply is the specification's 0.63 V at SS.
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set voltages $out/$net.voltage.csv
  file delete $voltages
  set arguments [list -net $net -voltage_file $voltages -error_file $out/$net.errors.txt]
  if {[info exists ::env(VSRC_$net)]} {
    lappend arguments -vsrc $::env(VSRC_$net)
  }
  analyze_power_grid {*}$arguments

  # Worst drop from the voltage of every instance terminal on the net
  set file [open $voltages]
  gets $file header
  set worst 0.0
  set worst_at ""
  set terminals 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    incr terminals
    if {$drop > $worst} {
      set worst $drop
      set worst_at [join [lrange $fields 0 1] /]
    }
  }
  close $file
  if {$terminals == 0} {
    error "no terminal voltages for $net"
  }
  puts $results [format "%s_terminals %d" $net $terminals]
  puts $results [format "%s_drop_v %.9f %s" $net $worst $worst_at]
  puts $results [format "%s_drop_peak_pct %.4f" $net [expr {100.0 * $scale * $worst / $supply}]]
}
close $results
puts "$::env(MODE) IR of $level done"
