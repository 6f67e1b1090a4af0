# The top's capture constraints with 400 ps of hold uncertainty on clk, far
# more than the shortest register-to-register paths of the design leave
source constraints/tub_capture.sdc
set_clock_uncertainty -hold 400 [get_clocks clk]
