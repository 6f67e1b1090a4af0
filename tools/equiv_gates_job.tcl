# eqcheck job of a netlist against its copy without inferred clock gates:
# tclsh tools/equiv_gates_job.tcl LEVEL NETLIST UNGATED BOXES FOLDER LIBS
# Registers pair one to one, and each library clock gate stands for the enable of its registers. Scan stays on both
# sides, held off by scan_en at 0.
lassign $argv level netlist ungated boxes folder libraries
set inputs $folder/in
file copy -force $netlist $inputs/gated.v
file copy -force $ungated $inputs/ungated.v
file copy -force $boxes $inputs/boxes

set clocks [dict get {tub_slice {clk scan_clk} tub {clk pclk tclk}} $level]
set quoted [lmap library $libraries { string cat ' $library ' }]

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/gated.v', 'in/boxes'\]"
puts $job "  - \['in/ungated.v', 'in/boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "registers: paired"
puts $job "clock_gates: as_enables"
puts $job "clock: \[[join [lmap clock $clocks { string cat ' $clock ' }] {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "threads: 8"
set wall [expr {[info exists ::env(EQUIV_WALL)] ? $::env(EQUIV_WALL) : 1800}]
puts $job "budget_wall_s: $wall"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
