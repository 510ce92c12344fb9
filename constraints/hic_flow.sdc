source /opt/signoff/sdc.tcl

# clocks
create_clock -name CLK_A -period 813.8 [get_ports clk_a]
create_clock -name CLK_B -period 1017.3 [get_ports clk_b]
create_clock -name HCLK -period 5000 [get_ports hclk]
create_clock -name SCAN_CLK -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks CLK_A]
set_clock_uncertainty -setup 30 [get_clocks CLK_B]
set_clock_uncertainty -setup 150 [get_clocks HCLK]
set_clock_uncertainty -setup 300 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# mode A and scan shift at once. scan_mode and scan_en stay free, so that the trees carry both the
# functional clock and scan_clk, and the shift paths get hold repair beside the functional ones.
# the select: a NAND2 on each clock (enable on B), and the NAND3 that joins them
set core_select_a [get_full_name [get_cells -filter "ref_name =~ NAND2*" *u_clock_mux*u_select_a]]
set core_select_b [get_full_name [get_cells -filter "ref_name =~ NAND2*" *u_clock_mux*u_select_b]]
# the core clock select passes clk_a or scan_clk, never clk_b
set_case_analysis 1 [get_pins $core_select_a/B]
set_case_analysis 0 [get_pins $core_select_b/B]
# scan_clk reaches the trees only when scan_mode turns the functional clocks off at both selects
set_clock_groups -physically_exclusive -group SCAN_CLK -group {CLK_A CLK_B HCLK}
# scan_mode is static through a test and changes only while scan_clk is stopped, so the gating check that
# the timer infers where it meets scan_clk at the select's NAND2 is not timed. the sign-off modes hold
# scan_mode by case analysis instead.
set core_select_scan [get_full_name [get_cells -filter "ref_name =~ NAND2*" *u_clock_mux*u_select_scan]]
set_disable_timing -from B -to Y [get_cells $core_select_scan]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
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
set core_arrival [at_mean_arrival CLK_A]
set_input_delay {*}$core_arrival -max 366 [get_ports {obs_tdata* obs_tvalid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {obs_tdata* obs_tvalid}]
set_output_delay {*}$core_arrival -max 366 [get_ports obs_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports obs_tready]

# rx input stream
set_input_delay {*}$core_arrival -max 326 [get_ports {rxi_tdata* rxi_tvalid}]
set_input_delay {*}$core_arrival -min 0 [get_ports {rxi_tdata* rxi_tvalid}]
set_output_delay {*}$core_arrival -max 326 [get_ports rxi_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports rxi_tready]

# rx output stream
set_output_delay {*}$core_arrival -max 407 [get_ports {rxo_tdata* rxo_tvalid}]
set_output_delay {*}$core_arrival -min 0 [get_ports {rxo_tdata* rxo_tvalid}]
set_input_delay {*}$core_arrival -max 407 [get_ports rxo_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports rxo_tready]

# ahb-lite
set bus_arrival [at_mean_arrival HCLK]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_input_delay {*}$bus_arrival -max 2500 $bus_inputs
set_input_delay {*}$bus_arrival -min 0 $bus_inputs
set_output_delay {*}$bus_arrival -max 2500 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$bus_arrival -min 0 [get_ports {hrdata* hreadyout hresp}]

# scan
set shift_arrival [at_mean_arrival SCAN_CLK]
set_input_delay {*}$shift_arrival -max 4000 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$shift_arrival -min 0 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$shift_arrival -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift_arrival -min 0 [get_ports scan_out*]

# repair margins of the flow
# sign-off reads hold at the sram inputs up to 6 ps worse than this flow's estimate (run 8), in every mode:
# the sram clock pins carry 15 ps more hold uncertainty here. scan_in is also timed as the functional modes
# time it, against the core clock and scan_in[15] against HCLK, so that its paths to the scan inputs get
# hold repair against those clocks too.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "lib_pin_name == clk"]
set_clock_uncertainty -hold 23 $sram_clock_pins
set_input_delay {*}$core_arrival -min 0 -add_delay [get_ports scan_in*]
set_input_delay {*}$bus_arrival -min 0 -add_delay [get_ports {scan_in[15]}]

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
