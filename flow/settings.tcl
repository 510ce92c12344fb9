set platform $::env(FLOW_HOME)/platforms/asap7

# cells the tools may not add
# RVT is read only for the clock gates and the port driver of the constraints. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* ICG*}

# floorplan
set core_utilization 0.54
set core_aspect 1.2
set max_aspect 1.4
set core_margin 2.16
# repair, buffering and the scan output gates add cells after the outline is fixed, about 2% of the logic
# area at the first placement. this allowance keeps the placed utilization at the target.
set placement_growth 0.03
set macro_halo 2.0
set macro_edge_clearance 14.0
set history_x 30.0
set macro_channel 20.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
set core_chains 15
set scan_cell SDFHx1_ASAP7_75t_L
set scan_output_cell AND2x2_ASAP7_75t_L

# placement
set place_density 0.62
set setup_margin 0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_tree_root BUFx16f_ASAP7_75t_SL

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
