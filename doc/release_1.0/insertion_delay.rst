Clock insertion delay
=====================

This report is taken from run 14 (make views at commit cbf0b5c, 12 threads),
with its OpenRCX parasitics. Each mode is read in an OpenSTA session of its own
at SS (0.63 V, 100 C) with the mode's constraints and 5% OCV, as sign-off reads
it. A figure is the late latency of the rising clock edge from the clock port to
a register or SRAM clock pin, in ps. Clock gates are not counted as sinks. The
report is written by ``make insertion-report``
(``scripts/insertion_report.tcl``) and is not edited by hand.

Insertion and skew
------------------

The specification limits the insertion delay to 350 ps at every register and
SRAM in both functional modes, and the skew within the core clock to 80 ps. Skew
is taken over the rising-edge pins of the core clock, the SRAMs included. The
falling-edge rows are the clock mux's own flops, which CLK_A and CLK_B reach
ahead of the select. In scan shift the shift enable is held at the scan flops'
SE pins, so that SCAN_CLK passes the clock gates, as in the flow's reports. Its
row covers the core tree and the HCLK tree together and has no limit.

==========  =============  =====  ========  =======  =====  =====  ========
Mode        Clock          Pins   Smallest  Largest  Mean   Skew   Result
==========  =============  =====  ========  =======  =====  =====  ========
func_A      CLK_A          10909  271.7     325.5    291.1  53.8   met
func_A      CLK_A falling  10     28.7      29.3     29.1          met
func_A      CLK_B falling  10     28.8      29.2     29.0          met
func_A      HCLK           101    101.2     104.8    102.8         met
func_B      CLK_B          10909  274.3     328.1    293.6  53.8   met
func_B      CLK_A falling  10     28.7      29.3     29.1          met
func_B      CLK_B falling  10     28.8      29.2     29.0          met
func_B      HCLK           101    101.2     104.8    102.8         met
scan_shift  SCAN_CLK       11010  112.4     380.1    343.6  267.8  no limit
scan_shift  CLK_A falling  10     28.7      29.3     29.1          no limit
scan_shift  CLK_B falling  10     28.8      29.2     29.0          no limit
==========  =============  =====  ========  =======  =====  =====  ========

SRAM clock pins
---------------

The SRAM has one typical timing view, so the load of its clock pin, and the
latency at it, are estimates.

================================  ======  ======  ==========  ======
Pin                               func_A  func_B  scan_shift  A to B
================================  ======  ======  ==========  ======
``u_calib.u_capture0.u_ram/clk``  294.8   297.4   349.4       2.6
``u_calib.u_capture1.u_ram/clk``  293.9   296.4   348.5       2.6
``u_history.u_bank0.u_ram/clk``   286.1   288.6   340.7       2.6
``u_history.u_bank1.u_ram/clk``   314.3   316.8   368.9       2.6
``u_history.u_bank2.u_ram/clk``   303.9   306.5   358.6       2.6
``u_history.u_bank3.u_ram/clk``   325.5   328.1   380.1       2.6
================================  ======  ======  ==========  ======

Port registers
--------------

The port registers are the registers that the stream inputs reach and those that
drive the stream outputs, 167 in all. The specification limits the difference of
their insertion delay between func_A and func_B to 25 ps. The largest is 2.6 ps,
at ``u_obs_port.sample[2]$_DFFE_PP_/CLK``.

===============================================  ======  ======  ==========
Clock pin                                        func_A  func_B  Difference
===============================================  ======  ======  ==========
``u_core_reset.release_chain[5]$_DFF_PN0_/CLK``  292.0   294.5   2.5
``u_obs_port.ready$_SDFF_PP0_/CLK``              287.2   289.8   2.6
``u_obs_port.sample[0]$_DFFE_PP_/CLK``           294.7   297.2   2.5
``u_obs_port.sample[1]$_DFFE_PP_/CLK``           294.7   297.3   2.5
``u_obs_port.sample[2]$_DFFE_PP_/CLK``           294.2   296.8   2.6
``u_obs_port.sample[3]$_DFFE_PP_/CLK``           294.7   297.2   2.6
``u_obs_port.sample[4]$_DFFE_PP_/CLK``           294.8   297.4   2.6
``u_obs_port.sample[5]$_DFFE_PP_/CLK``           294.8   297.3   2.6
``u_obs_port.sample[6]$_DFFE_PP_/CLK``           294.6   297.2   2.6
``u_obs_port.sample[7]$_DFFE_PP_/CLK``           294.9   297.4   2.6
``u_obs_port.sample[8]$_DFFE_PP_/CLK``           294.9   297.4   2.6
``u_obs_port.sample[9]$_DFFE_PP_/CLK``           294.9   297.4   2.6
``u_obs_port.sample[10]$_DFFE_PP_/CLK``          294.0   296.6   2.6
``u_obs_port.sample[11]$_DFFE_PP_/CLK``          294.2   296.8   2.6
``u_obs_port.sample[12]$_DFFE_PP_/CLK``          293.3   295.9   2.6
``u_obs_port.sample[13]$_DFFE_PP_/CLK``          294.4   297.0   2.6
``u_obs_port.sample[14]$_DFFE_PP_/CLK``          294.1   296.7   2.6
``u_obs_port.sample[15]$_DFFE_PP_/CLK``          294.1   296.7   2.6
``u_obs_port.sample[16]$_DFFE_PP_/CLK``          294.2   296.8   2.6
``u_obs_port.sample[17]$_DFFE_PP_/CLK``          294.4   296.9   2.6
``u_obs_port.sample[18]$_DFFE_PP_/CLK``          294.5   297.1   2.6
``u_obs_port.sample[19]$_DFFE_PP_/CLK``          294.8   297.3   2.6
``u_obs_port.sample[20]$_DFFE_PP_/CLK``          294.8   297.3   2.6
``u_obs_port.sample[21]$_DFFE_PP_/CLK``          294.9   297.4   2.6
``u_obs_port.sample[22]$_DFFE_PP_/CLK``          294.5   297.1   2.6
``u_obs_port.sample[23]$_DFFE_PP_/CLK``          294.6   297.1   2.6
``u_obs_port.sample[24]$_DFFE_PP_/CLK``          294.7   297.2   2.6
``u_obs_port.sample[25]$_DFFE_PP_/CLK``          294.7   297.2   2.6
``u_obs_port.sample[26]$_DFFE_PP_/CLK``          294.4   297.0   2.6
``u_obs_port.sample[27]$_DFFE_PP_/CLK``          292.4   295.0   2.6
``u_obs_port.sample[28]$_DFFE_PP_/CLK``          294.3   296.8   2.6
``u_obs_port.sample[29]$_DFFE_PP_/CLK``          294.6   297.1   2.6
``u_obs_port.sample[30]$_DFFE_PP_/CLK``          294.1   296.6   2.6
``u_obs_port.sample[31]$_DFFE_PP_/CLK``          294.1   296.6   2.6
``u_out_port.head_valid$_SDFF_PP0_/CLK``         279.7   282.2   2.6
``u_out_port.spare_data[0]$_DFFE_PP_/CLK``       279.7   282.2   2.5
``u_out_port.spare_data[1]$_DFFE_PP_/CLK``       280.2   282.8   2.6
``u_out_port.spare_data[2]$_DFFE_PP_/CLK``       279.8   282.4   2.6
``u_out_port.spare_data[3]$_DFFE_PP_/CLK``       280.5   283.1   2.6
``u_out_port.spare_data[4]$_DFFE_PP_/CLK``       280.2   282.8   2.6
``u_out_port.spare_data[5]$_DFFE_PP_/CLK``       279.8   282.4   2.6
``u_out_port.spare_data[6]$_DFFE_PP_/CLK``       279.9   282.4   2.6
``u_out_port.spare_data[7]$_DFFE_PP_/CLK``       280.0   282.5   2.6
``u_out_port.spare_data[8]$_DFFE_PP_/CLK``       280.1   282.6   2.5
``u_out_port.spare_data[9]$_DFFE_PP_/CLK``       280.0   282.6   2.6
``u_out_port.spare_data[10]$_DFFE_PP_/CLK``      280.2   282.8   2.5
``u_out_port.spare_data[11]$_DFFE_PP_/CLK``      280.0   282.5   2.6
``u_out_port.spare_data[12]$_DFFE_PP_/CLK``      280.7   283.3   2.5
``u_out_port.spare_data[13]$_DFFE_PP_/CLK``      280.5   283.1   2.6
``u_out_port.spare_data[14]$_DFFE_PP_/CLK``      279.9   282.5   2.6
``u_out_port.spare_data[15]$_DFFE_PP_/CLK``      280.2   282.7   2.6
``u_out_port.spare_data[16]$_DFFE_PP_/CLK``      280.3   282.9   2.6
``u_out_port.spare_data[17]$_DFFE_PP_/CLK``      280.4   283.0   2.6
``u_out_port.spare_data[18]$_DFFE_PP_/CLK``      279.6   282.1   2.6
``u_out_port.spare_data[19]$_DFFE_PP_/CLK``      280.4   283.0   2.6
``u_out_port.spare_data[20]$_DFFE_PP_/CLK``      280.4   283.0   2.5
``u_out_port.spare_data[21]$_DFFE_PP_/CLK``      280.2   282.7   2.6
``u_out_port.spare_data[22]$_DFFE_PP_/CLK``      280.2   282.8   2.6
``u_out_port.spare_data[23]$_DFFE_PP_/CLK``      279.4   281.9   2.6
``u_out_port.spare_data[24]$_DFFE_PP_/CLK``      280.2   282.7   2.6
``u_out_port.spare_data[25]$_DFFE_PP_/CLK``      280.4   283.0   2.6
``u_out_port.spare_data[26]$_DFFE_PP_/CLK``      280.4   282.9   2.6
``u_out_port.spare_data[27]$_DFFE_PP_/CLK``      280.3   282.8   2.5
``u_out_port.spare_data[28]$_DFFE_PP_/CLK``      279.8   282.3   2.6
``u_out_port.spare_data[29]$_DFFE_PP_/CLK``      280.3   282.9   2.6
``u_out_port.spare_data[30]$_DFFE_PP_/CLK``      279.7   282.3   2.5
``u_out_port.spare_data[31]$_DFFE_PP_/CLK``      279.6   282.1   2.6
``u_out_port.spare_valid$_SDFF_PP0_/CLK``        279.9   282.4   2.6
``u_out_port.tdata[0]$_DFFE_PP_/CLK``            280.4   282.9   2.6
``u_out_port.tdata[1]$_DFFE_PP_/CLK``            280.2   282.8   2.6
``u_out_port.tdata[2]$_DFFE_PP_/CLK``            279.8   282.4   2.6
``u_out_port.tdata[3]$_DFFE_PP_/CLK``            280.5   283.0   2.6
``u_out_port.tdata[4]$_DFFE_PP_/CLK``            280.4   283.0   2.6
``u_out_port.tdata[5]$_DFFE_PP_/CLK``            280.3   282.9   2.6
``u_out_port.tdata[6]$_DFFE_PP_/CLK``            280.6   283.2   2.6
``u_out_port.tdata[7]$_DFFE_PP_/CLK``            280.3   282.8   2.5
``u_out_port.tdata[8]$_DFFE_PP_/CLK``            279.9   282.4   2.6
``u_out_port.tdata[9]$_DFFE_PP_/CLK``            280.6   283.2   2.6
``u_out_port.tdata[10]$_DFFE_PP_/CLK``           282.3   284.8   2.6
``u_out_port.tdata[11]$_DFFE_PP_/CLK``           279.7   282.2   2.6
``u_out_port.tdata[12]$_DFFE_PP_/CLK``           280.2   282.7   2.6
``u_out_port.tdata[13]$_DFFE_PP_/CLK``           281.7   284.3   2.6
``u_out_port.tdata[14]$_DFFE_PP_/CLK``           282.1   284.6   2.6
``u_out_port.tdata[15]$_DFFE_PP_/CLK``           282.4   284.9   2.6
``u_out_port.tdata[16]$_DFFE_PP_/CLK``           280.3   282.9   2.6
``u_out_port.tdata[17]$_DFFE_PP_/CLK``           281.8   284.3   2.6
``u_out_port.tdata[18]$_DFFE_PP_/CLK``           282.1   284.6   2.6
``u_out_port.tdata[19]$_DFFE_PP_/CLK``           282.4   284.9   2.5
``u_out_port.tdata[20]$_DFFE_PP_/CLK``           279.7   282.3   2.6
``u_out_port.tdata[21]$_DFFE_PP_/CLK``           279.6   282.2   2.6
``u_out_port.tdata[22]$_DFFE_PP_/CLK``           280.1   282.7   2.6
``u_out_port.tdata[23]$_DFFE_PP_/CLK``           279.7   282.3   2.6
``u_out_port.tdata[24]$_DFFE_PP_/CLK``           282.0   284.6   2.6
``u_out_port.tdata[25]$_DFFE_PP_/CLK``           280.5   283.1   2.6
``u_out_port.tdata[26]$_DFFE_PP_/CLK``           282.4   285.0   2.5
``u_out_port.tdata[27]$_DFFE_PP_/CLK``           282.1   284.7   2.6
``u_out_port.tdata[28]$_DFFE_PP_/CLK``           281.7   284.3   2.6
``u_out_port.tdata[29]$_DFFE_PP_/CLK``           281.8   284.3   2.6
``u_out_port.tdata[30]$_DFFE_PP_/CLK``           279.8   282.3   2.6
``u_out_port.tdata[31]$_DFFE_PP_/CLK``           280.2   282.8   2.6
``u_rx_port.ready$_SDFF_PP0_/CLK``               294.3   296.8   2.6
``u_rx_port.sample[0]$_DFFE_PP_/CLK``            282.9   285.5   2.6
``u_rx_port.sample[1]$_DFFE_PP_/CLK``            283.0   285.5   2.6
``u_rx_port.sample[2]$_DFFE_PP_/CLK``            282.6   285.2   2.6
``u_rx_port.sample[3]$_DFFE_PP_/CLK``            282.6   285.1   2.6
``u_rx_port.sample[4]$_DFFE_PP_/CLK``            282.6   285.1   2.6
``u_rx_port.sample[5]$_DFFE_PP_/CLK``            282.6   285.1   2.6
``u_rx_port.sample[6]$_DFFE_PP_/CLK``            283.0   285.6   2.6
``u_rx_port.sample[7]$_DFFE_PP_/CLK``            282.9   285.5   2.6
``u_rx_port.sample[8]$_DFFE_PP_/CLK``            284.2   286.8   2.6
``u_rx_port.sample[9]$_DFFE_PP_/CLK``            282.0   284.6   2.6
``u_rx_port.sample[10]$_DFFE_PP_/CLK``           282.6   285.1   2.6
``u_rx_port.sample[11]$_DFFE_PP_/CLK``           282.0   284.6   2.6
``u_rx_port.sample[12]$_DFFE_PP_/CLK``           279.8   282.3   2.6
``u_rx_port.sample[13]$_DFFE_PP_/CLK``           282.7   285.2   2.6
``u_rx_port.sample[14]$_DFFE_PP_/CLK``           280.1   282.7   2.6
``u_rx_port.sample[15]$_DFFE_PP_/CLK``           279.9   282.5   2.6
``u_rx_port.sample[16]$_DFFE_PP_/CLK``           281.9   284.4   2.5
``u_rx_port.sample[17]$_DFFE_PP_/CLK``           284.3   286.9   2.6
``u_rx_port.sample[18]$_DFFE_PP_/CLK``           282.4   285.0   2.6
``u_rx_port.sample[19]$_DFFE_PP_/CLK``           283.4   285.9   2.6
``u_rx_port.sample[20]$_DFFE_PP_/CLK``           282.5   285.1   2.5
``u_rx_port.sample[21]$_DFFE_PP_/CLK``           281.4   283.9   2.6
``u_rx_port.sample[22]$_DFFE_PP_/CLK``           283.3   285.9   2.6
``u_rx_port.sample[23]$_DFFE_PP_/CLK``           280.8   283.4   2.6
``u_rx_port.sample[24]$_DFFE_PP_/CLK``           283.5   286.0   2.5
``u_rx_port.sample[25]$_DFFE_PP_/CLK``           282.4   285.0   2.6
``u_rx_port.sample[26]$_DFFE_PP_/CLK``           282.6   285.2   2.6
``u_rx_port.sample[27]$_DFFE_PP_/CLK``           282.7   285.2   2.6
``u_rx_port.sample[28]$_DFFE_PP_/CLK``           283.6   286.2   2.6
``u_rx_port.sample[29]$_DFFE_PP_/CLK``           282.6   285.2   2.6
``u_rx_port.sample[30]$_DFFE_PP_/CLK``           282.6   285.2   2.6
``u_rx_port.sample[31]$_DFFE_PP_/CLK``           282.4   285.0   2.6
``u_sequencer.obs_slot$_SDFF_PP0_/CLK``          294.3   296.9   2.6
``u_sequencer.rx_number[0]$_SDFFE_PP0P_/CLK``    285.0   287.6   2.6
``u_sequencer.rx_number[1]$_SDFFE_PP0P_/CLK``    285.4   287.9   2.6
``u_sequencer.rx_number[2]$_SDFFE_PP0P_/CLK``    285.3   287.9   2.6
``u_sequencer.rx_number[3]$_SDFFE_PP0P_/CLK``    285.4   287.9   2.6
``u_sequencer.rx_number[4]$_SDFFE_PP0P_/CLK``    285.8   288.3   2.6
``u_sequencer.rx_number[5]$_SDFFE_PP0P_/CLK``    285.4   287.9   2.6
``u_sequencer.rx_number[6]$_SDFFE_PP0P_/CLK``    285.9   288.5   2.6
``u_sequencer.rx_number[7]$_SDFFE_PP0P_/CLK``    285.9   288.4   2.6
``u_sequencer.rx_number[8]$_SDFFE_PP0P_/CLK``    291.8   294.4   2.6
``u_sequencer.rx_number[9]$_SDFFE_PP0P_/CLK``    286.0   288.6   2.6
``u_sequencer.rx_number[10]$_SDFFE_PP0P_/CLK``   292.4   294.9   2.6
``u_sequencer.rx_number[11]$_SDFFE_PP0P_/CLK``   292.5   295.1   2.6
``u_sequencer.rx_number[12]$_SDFFE_PP0P_/CLK``   292.0   294.6   2.6
``u_sequencer.rx_number[13]$_SDFFE_PP0P_/CLK``   292.0   294.6   2.6
``u_sequencer.rx_number[14]$_SDFFE_PP0P_/CLK``   291.7   294.3   2.6
``u_sequencer.rx_number[15]$_SDFFE_PP0P_/CLK``   291.6   294.2   2.6
``u_sequencer.rx_number[16]$_SDFFE_PP0P_/CLK``   291.6   294.1   2.5
``u_sequencer.rx_number[17]$_SDFFE_PP0P_/CLK``   291.6   294.1   2.6
``u_sequencer.rx_number[18]$_SDFFE_PP0P_/CLK``   291.3   293.9   2.6
``u_sequencer.rx_number[19]$_SDFFE_PP0P_/CLK``   291.4   293.9   2.6
``u_sequencer.rx_number[20]$_SDFFE_PP0P_/CLK``   291.6   294.2   2.6
``u_sequencer.rx_number[21]$_SDFFE_PP0P_/CLK``   291.4   293.9   2.6
``u_sequencer.rx_number[22]$_SDFFE_PP0P_/CLK``   291.8   294.4   2.6
``u_sequencer.rx_number[23]$_SDFFE_PP0P_/CLK``   291.5   294.0   2.5
``u_sequencer.rx_number[24]$_SDFFE_PP0P_/CLK``   291.6   294.2   2.6
``u_sequencer.rx_number[25]$_SDFFE_PP0P_/CLK``   292.5   295.1   2.6
``u_sequencer.rx_number[26]$_SDFFE_PP0P_/CLK``   292.8   295.3   2.6
``u_sequencer.rx_number[27]$_SDFFE_PP0P_/CLK``   292.2   294.8   2.6
``u_sequencer.rx_number[28]$_SDFFE_PP0P_/CLK``   292.5   295.1   2.6
``u_sequencer.rx_number[29]$_SDFFE_PP0P_/CLK``   292.4   295.0   2.6
``u_sequencer.rx_number[30]$_SDFFE_PP0P_/CLK``   291.6   294.2   2.6
``u_sequencer.rx_number[31]$_SDFFE_PP0P_/CLK``   291.5   294.0   2.5
``u_sequencer.slot$_SDFF_PP0_/CLK``              282.6   285.2   2.6
===============================================  ======  ======  ==========
