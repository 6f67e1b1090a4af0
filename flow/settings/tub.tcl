# Top settings, by stage

# Libraries
set corner slow
set macro_masters {tub_slice}

# Floorplan
set dont_touch_cells {*clock_mux.* *.u_icg}
set strip_width 20.0
# Channels aim a little under the limit, since the slices snap onto tracks
set channel_width 11.8
set margin_limit 12.0
set core_margin 0.54
# The vertical channels carry only the straight stream and egress hops and the
# wires to the centre channel: the slices' halo takes their rows and straps.
set slice_halo {6.0 0.54}
# Checkerboard taps 25 um apart keep every cell within 13 um of one (the kit allows 30)
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Pins
set west_pins {fab_*}
set east_pins {lnk_*}
set south_pins {apb_* tclk tclk_phase* test_mode scan_en scan_in* scan_out* clk rst_n pclk presetn}
set edge_pin_layers {M4 M6}
set edge_pin_track_step 2
set west_pin_span 60.0
set east_pin_span 80.0
set south_pin_layers {M5 M7}
set south_pin_track_step 4

# Power grid
set rail_width 0.018
set strap_m7 {width 0.544 spacing 0.512 pitch 10.8 offset 2.0}
# VDD and VSS share one 50 um bump array, so each bump feeds twice the area that
# a bump of its own rail every 50 um would. The M8 and M9 straps are at the
# kit's widest, in a pair every 12.5 um, with every fourth pair under the bumps.
set strap_m8 {width 2.0 spacing 1.2 pitch 12.5 offset 6.0}
set strap_m9 {width 2.0 spacing 1.2 pitch 12.5 offset 6.0}

# Scan
set scan_chains 4
set scan_first_chain 64
set scan_edge south
set scan_exclude {*u_test_clock.* *reset_sync.*}
set sync_first_stage {*sync*.stage1*}
set scan_band 2.16
set scan_enable_port scan_en
set scan_leaf_fanout 32

# Placement and routing
set place_options {-routability_driven}
set place_density 0.45
set tie_run_pins 16
set min_routing_layer M2
set max_routing_layer M7

# Clock tree and repair
set repair_corners {slow fast}
set port_buffer BUFx3_ASAP7_75t_R
# The core clock's mux goes to the middle of the registers, in the centre
# channel that every slice's clock pin faces.
set clock_root_cells {u_core_clock_mux.u_mux}
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 40
set late_clock_masters {}
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin 10
# The routed top's last repairs aim higher, in up to five rounds: sign-off read
# the host register's paths to the west slices 9 to 21 ps worse than the flow's
# own extraction (runs 13 and 14), and the link merge's long response paths,
# chains of small inverters since the crosstalk cures went, 37 ps worse
# (run 23).
set eco_setup_margin 55
set eco_rounds 5
# Hold is repaired after the tree and again on the extracted wires of the
# last repairs, each time up to the margin and only where an end misses it.
# Padding every end on estimates at each stage had cost over 4,000 cells a
# level (run 20). The margin covers the flow's difference from sign-off, which
# read hold 0.8 ps worse in the slice and 2.3 ps better in the top (run 20).
set hold_repair_stages {7_clock_tree 9_eco}
set hold_margin 3
# The fix stage repairs hold again up to this margin, since sign-off read the
# top's hold up to 9.8 ps worse than the flow (run 31): 5.8 ps at a scan hop
# in the link merge in function, and 9.8 ps from the APB control register into
# the core's enable synchronizer in shift, where the APB registers' branch of
# the test clock is a clock of its own.
set fix_hold_margin 12

# Routing
set route_corners {slow fast}
set route_threads 8
set layer_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set route_time_limit 2400
set route_rounds 3

# Leakage recovery after the ECO. Cells keep 50 ps of setup slack, since
# sign-off reads some paths across the die up to 37 ps worse than the flow.
set leakage_from 9_eco
set leakage_stage 10_leakage
set leakage_setup_margin 50
set leakage_max_slew 200
