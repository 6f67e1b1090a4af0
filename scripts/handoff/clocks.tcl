# Clock insertion delays of the whole block in one mode at one corner: the top with every slice as its netlist and
# routed parasitics, each clock's arrival, early and late, at every register and SRAM clock pin

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set process [dict get {slow SS fast FF} $corner]

foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
# The SRAM has a typical view only
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tub
set slices [lsort [lmap cell [get_cells -filter "ref_name == tub_slice"] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  error "expected eight slice instances, found [llength $slices]"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so in shift the scan enable is
# left free here: the registers behind the gates are then reached through the same tree. The clock muxes, whose
# select the scan enable also drives, are then held on their shift input (B1, with B2 = select and A2 = its
# complement) pin by pin, as the mode holds them.
if {[info exists ::env(FREE_PORTS)] && $::env(FREE_PORTS) ne ""} {
  unset_case_analysis [get_ports $::env(FREE_PORTS)]
  set muxes [get_cells -hierarchical *clock_mux.u_mux]
  if {[llength $muxes] != 10} {
    error "expected ten clock muxes (two in the top, one a slice), found [llength $muxes]"
  }
  foreach mux $muxes {
    set name [get_full_name $mux]
    set_case_analysis 1 [get_pins $name/B2]
    set_case_analysis 0 [get_pins $name/A2]
  }
  puts "clock muxes held on their shift input: [llength $muxes]"
}
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# One line a clock pin and clock: clock, early and late rising arrival in ps, pin
set listing [open $::env(OUT_FILE) w]
set pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    puts $listing [format "%s %.1f %.1f %s" $clock [expr {$early}] [expr {$late}] [get_full_name $pin]]
  }
  incr pins
}
close $listing
puts "clock pins read: $pins"
puts "clock arrivals done"
