# Sonorant-TUB slice: sign-off configuration of the hardened partition
include = "signoff/tub_slice.limits.toml"
design = "designs/tub_slice.json"

[files]
synth = "build/tub_slice/synth.v"
def = "build/tub_slice/final.def"
gds = "build/tub_slice/final.gds"

# Modes, each with its own case analysis on test_mode and scan_en
[[mode]]
name = "func"
sdc = ["constraints/tub_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tub_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tub_slice_capture.sdc"]

# Port budgets: every slice port meets a register or a clock gate inside, with 35% of the period on the slice's side
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.764]
output_ns = [0.0, 0.764]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Power for the IR drop: the workload at SS, the corner of the targets, where a given
# activity draws the most current. The SRAM's Liberty model charges 2.42 mW for a clock
# every cycle (2.69 pJ a cycle and 0.13 mW of leakage); 1.6 mW more brings each SRAM to
# the specification's 4 mW for an access every cycle.
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 1.6

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256_model.sv"]

# Scan chains are stitched in layout; the RTL has the ports, with scan_out tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Input bits that the design ignores
[[allow]]
what = "unread_input"
names = ["host_snp_addr[0]", "host_snp_addr[1]", "host_snp_addr[2]"]
reason = "the link merge raises a snoop's valid only at the slice that address bits 2:0 select, so the slice does not decode them"

# Crossings: every slice port is timed on clk or scan_clk, so only the mode pins remain
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "mode pins, changed only while every clock is stopped"
