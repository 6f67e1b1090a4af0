# Slice settings, by stage

# Libraries
set corner slow
set macro_masters {fakeram7_64x256}

# Floorplan
set dont_touch_cells {*clock_mux.* *.u_icg}
set utilization 0.54
# Outline frozen with the RTL (die area limit 15,800 um2)
set slice_die {124.686 126.63}
set core_margin 0.54
# The SRAMs stand 6 um in from the east and west edges, so that the rows
# beside them hold the buffers of the pins that face them.
set macro_edge_gap 6.0
set macro_halo {3.0 2.0}
# Checkerboard taps 25 um apart keep every cell within 13 um of one (the kit allows 30)
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# The top is 2:1 with 20 um strips, 12 um channels and 11 um margins, so a slice
# must be 2 um taller than wide for four across and two high to fill it.
set slice_extra_height 2.0

# Pins
set west_pins {stream_in_* egress_in_*}
set east_pins {stream_out_* egress_out_*}
set edge_pin_layers {M4 M6}
set edge_pin_track_step 2
set channel_pin_layer M5
set channel_pin_track_step 4

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.2}
set strap_m5_sram {width 0.12 spacing 0.072 pitch 1.8 offset 0.9}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.2}
set supply_pin_layer M6

# Scan
set scan_chains 8
set scan_edge north
set scan_exclude {*reset_sync.*}
set sync_first_stage {*sync*.stage1*}
set scan_band 2.16
set scan_enable_port scan_en
set scan_leaf_fanout 32

# Placement and routing
set place_options {}
set place_density 0.62
set tie_run_pins 16
set min_routing_layer M2
set max_routing_layer M6

# Clock tree and repair
set repair_corners {slow fast}
set port_buffer BUFx3_ASAP7_75t_R
# The mux and the root gates go where the tree starts, at the centre of the registers.
set clock_root_cells {u_clock_mux.u_mux u_control_gate.u_icg u_table_gate.u_icg u_stream_gate.u_icg u_egress_gate.u_icg u_egress_data_gate.u_icg u_data_gate.u_icg}
# LVT buffers: the root gates' enables come from the ports, whose budgets count
# from the registers, so every ps of tree below a gate is lost on those paths.
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 40
set late_clock_masters {fakeram7_64x256}
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin 10
# Hold is repaired after the tree and again on the extracted wires of the
# last repairs, each time up to the margin and only where an end misses it.
# Padding every end on estimates at each stage had cost over 4,000 cells a
# level (run 20). The margin covers the flow's difference from sign-off, which
# read the slice's hold up to 4 ps worse, at egress inputs and the SRAM's write
# data (run 28; 0.8 ps in run 20).
set hold_repair_stages {7_clock_tree 9_eco}
set hold_margin 6
# The routed slice's last setup repairs, and leakage recovery after them, aim
# higher: sign-off read the egress data inputs' paths, each a port buffer and
# two small inverters, 16 ps worse than the flow's own extraction (run 26).
set eco_setup_margin 25

# Routing
set route_corners {slow fast}
set route_threads 8
# Capacity kept back for the detailed router; M4 and M6 carry the edge pins
# and M2 the cell pins, and the SRAM pin edges were the tightest gcells.
set layer_adjustments {M2 0.3 M3 0.2 M4 0.25 M5 0.2 M6 0.25}
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set route_time_limit 2400
set route_rounds 3

# Leakage recovery after the last repairs, down to their margin
set leakage_from 9_eco
set leakage_stage 10_leakage
set leakage_setup_margin 25
set leakage_max_slew 200
