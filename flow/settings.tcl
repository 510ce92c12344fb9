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
# stacked history banks stand apart by less than two halos, so that no row lies between them and the
# router has room for the nets of the pins next to the lower bank's top edge
set macro_stack_gap 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
set core_chains 15
set scan_cell SDFHx1_ASAP7_75t_L
set scan_output_cell AND2x2_ASAP7_75t_L

# ports
set port_buffer BUFx4_ASAP7_75t_L
set clock_port_buffer BUFx8_ASAP7_75t_SL
set clock_ports {clk_a clk_b hclk scan_clk}

# placement
set place_density 0.62
# repair margins, in ps. sign-off read setup up to 20 ps worse than the flow's extracted report (run 8),
# so setup is repaired to 20 ps. hold keeps a 5 ps margin: the scan chains' 10,900 short paths each
# take a buffer at a larger one (11,185 hold buffers at 20 ps, run 9); the sram inputs and scan_in,
# where sign-off read hold worse, get their margins in the flow's SDC.
set setup_margin 20
set hold_margin 5
# hold repair alone may take the LVT delay cells, which the platform's *xp* pattern bars. it takes the one
# with the most delay for its area, HB4xp67, which at FF passes about 2.3 times the delay of a BUFx2 for
# 1.4 times its area (Liberty tables). run 17's 5,814 BUFx2 hold buffers took 1.4% of the core; on the
# same placement the tree stage then inserted 2,480 HB4xp67 for 4,679 BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# slew and capacitance margins of repair_design, in percent of the limits: run 8 had 23 pins over the
# 320 ps slew limit at sign-off, most of them on the one tie net and on rst_n without a port buffer
set slew_margin 20
set cap_margin 20

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_tree_root BUFx16f_ASAP7_75t_SL
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set clock_delay_buffer BUFx2_ASAP7_75t_SL

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
