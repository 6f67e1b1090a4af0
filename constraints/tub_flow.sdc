# Top, for synthesis-to-layout steps: function and shift together, with test_mode and scan_en left free

# Core, APB and test clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tclk -period 2500 [get_ports tclk]

# Group clocks: the generator gates one tclk pulse in four to each group, group g on tclk edges 2g+1 and 2g+2.
foreach group {0 1 2 3} {
  set rise [expr {2 * $group + 1}]
  # Each group clock starts at the output of its gate in the test clock generator.
  create_generated_clock -name tclk_g$group -source [get_ports tclk] -edges [list $rise [expr {$rise + 1}] [expr {$rise + 8}]] \
    [get_pins "u_test_clock.g_group\\\[$group\\\].u_gate.u_icg/GCLK"]
}

# The clock muxes pass either the functional clocks or tclk_g0, and the select changes only while all are stopped.
set_clock_groups -logically_exclusive -group {clk pclk} -group {tclk tclk_g0 tclk_g1 tclk_g2 tclk_g3}

source [file join [file dirname [info script]] margins.sdc]

# APB to core: CTRL and the snapshot request enter two-stage synchronizers on clk, bound to one clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB: synchronizers on pclk and snapshot registers read while still, bound to one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# rst_n is asynchronous, released by its synchronizer on clk: bound to one clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, bound to one pclk period; it also drives apb_pready.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# An asynchronous reset has no hold relation to the clock.
set_false_path -hold -from [get_ports presetn]

# test_mode and scan_en change only while every clock is stopped. They are launched on clk, so that the clock gates'
# test enables count as timed, and keep a bound in place of a budget: one core period for scan_en, which still gets
# it a fast tree, and one pclk period for test_mode, which also reaches apb_pready through the presetn bypass.
set_input_delay 0 -clock clk [get_ports {test_mode scan_en}]
set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_en]
# test_mode keeps one pclk period, since it reaches an output with a 4 ns budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode]
# Static mode pins have no hold relation to any clock.
set_false_path -hold -from [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] tub_ports.sdc]

# Chains of group 0 also move on tclk_g0 in shift, with 1250 ps outside: chains 0 to 7 run through slice 0, 48 to 55
# through slice 6 and 64 to 67 through the top. Groups 1 to 3 clock only slice registers, whose mean arrival can't be
# measured in the top, so sign-off alone times their chain ends in shift. The flow repairs both ends in function:
# the scan inputs with a margin (below), the scan outputs as they are, since their hold in shift is looser.
set group0 [at_mean_arrival tclk_g0]
foreach chain {0 1 2 3 4 5 6 7 48 49 50 51 52 53 54 55 64 65 66 67} {
  set_input_delay {*}$group0 -max 1250 -add_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$group0 -min 0 -add_delay [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$group0 -max 1250 -add_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$group0 -min 0 -add_delay [get_ports "scan_out\[$chain\]"]
}

# The fabric and link inputs move on tclk_g0 in shift as well, with 0 ps at the earliest after its edge, as in the
# shift mode. In function they arrive later, so hold repaired there alone can leave shift short: 3 ps at two link
# inputs in run 12. Only the minimum is given, since the maximum in shift is far from binding.
set_input_delay {*}$group0 -min 0 -add_delay [get_ports -filter "direction == input" {fab_* lnk_*}]

# Hold margin on the fabric and link inputs in function. Flat timing through both levels counts their budgets from
# the mean clock arrival over the registers of both levels, about 33 ps ahead of the top's own mean that these
# constraints use, and the top's hold repair left 20 link inputs 9.5 ps short there (run 15). The flow therefore
# repairs them against an earliest arrival 40 ps ahead of the budget's. This tightens the flow only; sign-off's
# modes keep the budgets of the specification.
set_input_delay {*}$core -min -40 -add_delay [get_ports -filter "direction == input" {fab_* lnk_*}]

# Hold margin on the scan inputs of chains 8 to 47 and 56 to 63, which shift on tclk_g1 to tclk_g3 through slices 1
# to 5 and 7. In shift the tester drives them at tclk_g0's mean arrival over the registers of both levels, and a
# group's tree can reach its slices' chain heads well after that mean: at slice 5's the flow read 67 ps of hold at FF
# in function and flat timing read -16.7 ps in shift (run 26). That relation needs the tester's latency at each
# corner, which one constraint file cannot give a session with several corners loaded, so the flow repairs these
# inputs against an earliest arrival 90 ps ahead of the budget's. This tightens the flow only.
set late_group_chains {}
for {set chain 8} {$chain < 64} {incr chain} {
  if {$chain < 48 || $chain >= 56} {
    lappend late_group_chains "scan_in\[$chain\]"
  }
}
set_input_delay {*}$core -min -90 -add_delay [get_ports $late_group_chains]
