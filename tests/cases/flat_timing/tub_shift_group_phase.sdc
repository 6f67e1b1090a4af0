# The top's shift constraints with tclk_g1 half a tclk period later than its
# gate makes it. The scan inputs of the group 1 chains, which the tester drives
# 1.25 ns after group 1's real edge, then leave nothing for the path and miss
# setup.
source constraints/tub_shift.sdc
create_generated_clock -name tclk_g1 -source [get_ports tclk] -edges {3 4 11} -edge_shift {1250 1250 1250} \
  [get_pins "u_test_clock.g_group\\\[1\\\].u_gate.u_icg/GCLK"]
# The clock is new, so it takes the margins again.
source constraints/margins.sdc
