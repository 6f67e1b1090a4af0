# laypnr settings that OpenROAD lacks, sourced by flow/load.tcl after each stage reads its database

# Nets into and over the slices keep the edges that the slew limits allow. The router's crosstalk cures would buffer
# them further, and neither sign-off's timing nor any limit counts crosstalk.
set_signoff_parts -noise_cures 0

# Hold repair aims at the margin alone: by default it aims past the margin at
# the ends that miss it and pads ends that meet it narrowly, which had cost
# hundreds of cells for a single end under the margin.
set ::hold_repair_options {-hold_beyond 0 -hold_missed_only}
