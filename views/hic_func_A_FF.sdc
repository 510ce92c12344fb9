# written by scripts/views_sdc.tcl from constraints/hic_func_A.sdc on the routed database, for FF alone
# the port delays hold for the built tree, with the driving cell of the constraints

# clocks
create_clock -name CLK_A -period 813.8 [get_ports clk_a]
create_clock -name CLK_B -period 1017.3 [get_ports clk_b]
create_clock -name HCLK -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks CLK_A]
set_clock_uncertainty -setup 30 [get_clocks CLK_B]
set_clock_uncertainty -setup 150 [get_clocks HCLK]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# mode
# the select: a NAND2 on each clock (enable on B), and the NAND3 that joins them
set core_select_a [get_full_name [get_cells -filter "ref_name =~ NAND2*" *u_clock_mux*u_select_a]]
set core_select_b [get_full_name [get_cells -filter "ref_name =~ NAND2*" *u_clock_mux*u_select_b]]
# functional mode: scan muxes and clock-gate test pins off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# mode A: the core clock select passes clk_a only
set_case_analysis 1 [get_pins $core_select_a/B]
set_case_analysis 0 [get_pins $core_select_b/B]

# drivers and loads
# a timing view for the chip level is written without the driving cell, which would otherwise count in
# every arc from an input
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram_256x64]

# observation stream
# CLK_A delays count from u_calib.minus_real[24]$_DFF_P_/CLK, reached 166.547 ps early and 203.634 ps late at FF
set_input_delay -clock CLK_A -max 569.634 [get_ports {obs_tdata* obs_tvalid}]
set_input_delay -clock CLK_A -min 166.547 [get_ports {obs_tdata* obs_tvalid}]
set_output_delay -clock CLK_A -max 162.366 [get_ports obs_tready]
set_output_delay -clock CLK_A -min -166.547 [get_ports obs_tready]

# rx input stream
set_input_delay -clock CLK_A -max 529.634 [get_ports {rxi_tdata* rxi_tvalid}]
set_input_delay -clock CLK_A -min 166.547 [get_ports {rxi_tdata* rxi_tvalid}]
set_output_delay -clock CLK_A -max 122.366 [get_ports rxi_tready]
set_output_delay -clock CLK_A -min -166.547 [get_ports rxi_tready]

# rx output stream
set_output_delay -clock CLK_A -max 203.366 [get_ports {rxo_tdata* rxo_tvalid}]
set_output_delay -clock CLK_A -min -166.547 [get_ports {rxo_tdata* rxo_tvalid}]
set_input_delay -clock CLK_A -max 610.634 [get_ports rxo_tready]
set_input_delay -clock CLK_A -min 166.547 [get_ports rxo_tready]

# ahb-lite
# HCLK delays count from u_bridge.held_data[17]$_DFFE_PP_/CLK, reached 55.500 ps early and 65.903 ps late at FF
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_input_delay -clock HCLK -max 2565.903 $bus_inputs
set_input_delay -clock HCLK -min 55.500 $bus_inputs
set_output_delay -clock HCLK -max 2434.097 [get_ports {hrdata* hreadyout hresp}]
set_output_delay -clock HCLK -min -55.500 [get_ports {hrdata* hreadyout hresp}]

# scan ports
# the tester's 4 ns budget holds in this mode too. scan_in[15] heads the HCLK chain and is timed against
# HCLK. the other scan_in ports reach only the scan inputs of the core chain heads, which scan_en keeps
# deselected, so their setup paths are false. every bench run on the routed netlist drives scan_in at
# random while scan_en is 0 and stays bit-exact. their hold paths stay timed.
set core_scan_inputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
set scan_inputs [get_ports [concat $core_scan_inputs scan_en scan_mode scan_clk]]
set_input_delay -clock CLK_A -max 4203.634 $scan_inputs
set_input_delay -clock CLK_A -min 166.547 $scan_inputs
set_input_delay -clock HCLK -max 4065.903 [get_ports {scan_in[15]}]
set_input_delay -clock HCLK -min 55.500 [get_ports {scan_in[15]}]
set_output_delay -clock CLK_A -max 3796.366 [get_ports scan_out*]
set_output_delay -clock CLK_A -min -166.547 [get_ports scan_out*]
set_false_path -setup -from [get_ports $core_scan_inputs] -to [get_clocks CLK_A]

# asynchronous inputs
# rst_n and clk_sel enter only through synchronizers. their delay is bounded to one clk_a period, so that the
# synchronizers see a change within a cycle of either clock. a hold check means nothing on an asynchronous edge.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports {rst_n clk_sel}]
set_false_path -hold -from [get_ports {rst_n clk_sel}]

# bridge crossings
# requests and acknowledges cross between HCLK and the core through two-flop synchronizers, and the held data
# is sampled only after them. the bound of one core period keeps the data settled before its qualifier.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks CLK_A]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks CLK_A]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks CLK_A] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks CLK_A] -to [get_clocks HCLK]

# clock mux crossings
# each side's enable is synchronized on the falling edges of the other clock. the bound keeps the
# handshake within one period of the faster clock.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks CLK_A] -to [get_clocks CLK_B]
set_false_path -hold -from [get_clocks CLK_A] -to [get_clocks CLK_B]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks CLK_B] -to [get_clocks CLK_A]
set_false_path -hold -from [get_clocks CLK_B] -to [get_clocks CLK_A]
