# written by scripts/views_sdc.tcl from constraints/hic_scan_shift.sdc on the routed database, for FF alone
# the port delays hold for the built tree, with the driving cell of the constraints

# clocks
create_clock -name SCAN_CLK -period 10000 [get_ports scan_clk]
create_clock -name CLK_A -period 813.8 [get_ports clk_a]
create_clock -name CLK_B -period 1017.3 [get_ports clk_b]
create_clock -name HCLK -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks SCAN_CLK]
set_clock_uncertainty -setup 25 [get_clocks CLK_A]
set_clock_uncertainty -setup 30 [get_clocks CLK_B]
set_clock_uncertainty -setup 150 [get_clocks HCLK]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# mode
# shift: scan_clk drives both trees through the clock selects, every scan flop takes SI, and every
# clock gate is open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# every port but the clocks
# the tester drives and strobes every pin on scan_clk, so the functional ports are held to the scan budget too.
# SCAN_CLK delays count from u_canceller.g_mac[2].u_mult.carry_stage[11]$_DFF_P_/CLK, reached 206.259 ps early and 248.785 ps late at FF
set data_inputs [all_inputs -no_clocks]
set_input_delay -clock SCAN_CLK -max 4248.785 $data_inputs
set_input_delay -clock SCAN_CLK -min 206.259 $data_inputs
set_output_delay -clock SCAN_CLK -max 3751.215 [all_outputs]
set_output_delay -clock SCAN_CLK -min -206.259 [all_outputs]

# clock mux crossings
# clk_a and clk_b still clock the select's enable flops, which take rst_n and clk_sel through synchronizers.
# the bound is the tester's 4 ns on those ports plus one clk_a period, so that each change reaches the
# synchronizers within a cycle.
set_max_delay 4813.8 -ignore_clock_latency -from [get_clocks SCAN_CLK] -to [get_clocks {CLK_A CLK_B}]
set_false_path -hold -from [get_clocks SCAN_CLK] -to [get_clocks {CLK_A CLK_B}]
# each side's enable is synchronized on the falling edges of the other clock
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks CLK_A] -to [get_clocks CLK_B]
set_false_path -hold -from [get_clocks CLK_A] -to [get_clocks CLK_B]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks CLK_B] -to [get_clocks CLK_A]
set_false_path -hold -from [get_clocks CLK_B] -to [get_clocks CLK_A]
