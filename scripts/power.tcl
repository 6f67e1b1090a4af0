# Power of the whole block, both levels flat, from one run's activity

set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set run $::env(RUN)
set process $::env(CORNER)

foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tub
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach slice [lmap cell [get_cells -filter "ref_name == tub_slice"] {get_full_name $cell}] {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# One set_power_activity a driving pin, written from the run's SAIF
set clock [get_clocks clk]
source $::env(ACTIVITY)
# In this release with_output_to_variable takes no report text.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
sta::redirect_string_begin
report_power -digits 6
set power [sta::redirect_string_end]
set report [open $out/${run}_power.rpt w]
puts $report $annotation
puts $report $power
close $report

# Watts in the report; the results are in mW
set results [open $out/${run}_power.txt w]
foreach line [split $power \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    set group [string tolower $group]
    puts $results [format "%s_mw %.6f" $group [expr {$total * 1e3}]]
    if {$group eq "total"} {
      puts $results [format "leakage_mw %.6f" [expr {$leakage * 1e3}]]
      puts $results [format "internal_mw %.6f" [expr {$internal * 1e3}]]
      puts $results [format "switching_mw %.6f" [expr {$switching * 1e3}]]
    }
  }
}

# The slices alone, whose nets the run traced
sta::redirect_string_begin
report_power -instances [get_cells -filter "ref_name == tub_slice"] -digits 6
set slices [sta::redirect_string_end]
set report [open $out/${run}_power.rpt a]
puts $report $slices
close $report
set slice_total 0.0
foreach line [split $slices \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+u_slice\d} $line -> internal switching leakage total]} {
    set slice_total [expr {$slice_total + $total}]
  }
}
puts $results [format "slices_mw %.6f" [expr {$slice_total * 1e3}]]
close $results
puts "power of $run done"

# Activity at every slice pin, for the static drop of each level in function.
# A hierarchical pin has no activity of its own, so each takes that of a leaf
# pin on its net outside the slice or, where the net runs from slice to slice,
# inside it.
if {[info exists ::env(BOUNDARY)]} {
  set file [open $::env(BOUNDARY) w]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tub_slice"]] {
    set leaf ""
    set nets [get_nets -of_objects $pin]
    lappend nets {*}[get_nets -quiet [get_full_name $pin]]
    foreach other [get_pins -of_objects $nets] {
      if {![get_property $other is_hierarchical]} {
        set leaf $other
        break
      }
    }
    if {$leaf eq ""} {
      puts $file [list [get_full_name $pin] [get_property $pin direction] 0 0 none]
      continue
    }
    lassign [get_property $leaf activity] density duty origin
    puts $file [list [get_full_name $pin] [get_property $pin direction] $density $duty $origin]
  }
  close $file
  puts "slice pin activity written"
}
