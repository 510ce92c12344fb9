Clock insertion delay
=====================

This report is taken from run 17 (make views at commit a2a8fd1, 12 threads),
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
func_A      CLK_A          11629  282.0     337.5    298.5  55.4   met
func_A      CLK_A falling  11     30.1      30.5     30.3          met
func_A      CLK_B falling  11     29.1      29.7     29.5          met
func_A      HCLK           101    101.4     104.5    103.2         met
func_B      CLK_B          11629  284.1     339.5    300.5  55.4   met
func_B      CLK_A falling  11     30.1      30.5     30.3          met
func_B      CLK_B falling  11     29.1      29.7     29.5          met
func_B      HCLK           101    101.4     104.5    103.2         met
scan_shift  SCAN_CLK       11730  110.2     396.3    355.2  286.1  no limit
scan_shift  CLK_A falling  11     30.1      30.5     30.3          no limit
scan_shift  CLK_B falling  11     29.1      29.7     29.5          no limit
==========  =============  =====  ========  =======  =====  =====  ========

SRAM clock pins
---------------

The SRAM has one typical timing view, so the load of its clock pin, and the
latency at it, are estimates.

================================  ======  ======  ==========  ======
Pin                               func_A  func_B  scan_shift  A to B
================================  ======  ======  ==========  ======
``u_calib.u_capture0.u_ram/clk``  304.2   306.3   363.1       2.0
``u_calib.u_capture1.u_ram/clk``  301.9   304.0   360.8       2.0
``u_history.u_bank0.u_ram/clk``   285.9   287.9   344.7       2.0
``u_history.u_bank1.u_ram/clk``   310.6   312.6   369.5       2.0
``u_history.u_bank2.u_ram/clk``   299.2   301.2   358.1       2.0
``u_history.u_bank3.u_ram/clk``   285.6   287.6   344.5       2.0
================================  ======  ======  ==========  ======

Port registers
--------------

The port registers are the registers that the stream inputs reach and those that
drive the stream outputs, 167 in all. The specification limits the difference of
their insertion delay between func_A and func_B to 25 ps. The largest is 2.0 ps,
at ``u_obs_port.sample[2]$_DFFE_PP_/CLK``.

===============================================  ======  ======  ==========
Clock pin                                        func_A  func_B  Difference
===============================================  ======  ======  ==========
``u_core_reset.release_chain[5]$_DFF_PN0_/CLK``  299.1   301.2   2.0
``u_obs_port.ready$_SDFF_PP0_/CLK``              300.2   302.2   2.0
``u_obs_port.sample[0]$_DFFE_PP_/CLK``           297.8   299.8   2.0
``u_obs_port.sample[1]$_DFFE_PP_/CLK``           298.0   300.0   2.0
``u_obs_port.sample[2]$_DFFE_PP_/CLK``           298.1   300.2   2.0
``u_obs_port.sample[3]$_DFFE_PP_/CLK``           298.3   300.3   2.0
``u_obs_port.sample[4]$_DFFE_PP_/CLK``           298.3   300.3   2.0
``u_obs_port.sample[5]$_DFFE_PP_/CLK``           297.6   299.6   2.0
``u_obs_port.sample[6]$_DFFE_PP_/CLK``           298.4   300.4   2.0
``u_obs_port.sample[7]$_DFFE_PP_/CLK``           298.3   300.3   2.0
``u_obs_port.sample[8]$_DFFE_PP_/CLK``           297.9   299.9   2.0
``u_obs_port.sample[9]$_DFFE_PP_/CLK``           298.4   300.4   2.0
``u_obs_port.sample[10]$_DFFE_PP_/CLK``          298.4   300.4   2.0
``u_obs_port.sample[11]$_DFFE_PP_/CLK``          298.0   300.1   2.0
``u_obs_port.sample[12]$_DFFE_PP_/CLK``          298.0   300.0   2.0
``u_obs_port.sample[13]$_DFFE_PP_/CLK``          298.8   300.8   2.0
``u_obs_port.sample[14]$_DFFE_PP_/CLK``          298.7   300.7   2.0
``u_obs_port.sample[15]$_DFFE_PP_/CLK``          298.2   300.3   2.0
``u_obs_port.sample[16]$_DFFE_PP_/CLK``          297.9   299.9   2.0
``u_obs_port.sample[17]$_DFFE_PP_/CLK``          297.7   299.7   2.0
``u_obs_port.sample[18]$_DFFE_PP_/CLK``          298.1   300.1   2.0
``u_obs_port.sample[19]$_DFFE_PP_/CLK``          298.2   300.2   2.0
``u_obs_port.sample[20]$_DFFE_PP_/CLK``          298.1   300.1   2.0
``u_obs_port.sample[21]$_DFFE_PP_/CLK``          297.7   299.7   2.0
``u_obs_port.sample[22]$_DFFE_PP_/CLK``          298.4   300.4   2.0
``u_obs_port.sample[23]$_DFFE_PP_/CLK``          298.1   300.1   2.0
``u_obs_port.sample[24]$_DFFE_PP_/CLK``          297.6   299.6   2.0
``u_obs_port.sample[25]$_DFFE_PP_/CLK``          297.6   299.7   2.0
``u_obs_port.sample[26]$_DFFE_PP_/CLK``          297.7   299.7   2.0
``u_obs_port.sample[27]$_DFFE_PP_/CLK``          297.7   299.8   2.0
``u_obs_port.sample[28]$_DFFE_PP_/CLK``          298.5   300.5   2.0
``u_obs_port.sample[29]$_DFFE_PP_/CLK``          298.8   300.9   2.0
``u_obs_port.sample[30]$_DFFE_PP_/CLK``          298.1   300.1   2.0
``u_obs_port.sample[31]$_DFFE_PP_/CLK``          298.2   300.2   2.0
``u_out_port.head_valid$_SDFF_PP0_/CLK``         288.3   290.3   2.0
``u_out_port.spare_data[0]$_DFFE_PP_/CLK``       290.9   292.9   2.0
``u_out_port.spare_data[1]$_DFFE_PP_/CLK``       288.5   290.5   2.0
``u_out_port.spare_data[2]$_DFFE_PP_/CLK``       287.6   289.6   2.0
``u_out_port.spare_data[3]$_DFFE_PP_/CLK``       288.1   290.1   2.0
``u_out_port.spare_data[4]$_DFFE_PP_/CLK``       290.8   292.9   2.0
``u_out_port.spare_data[5]$_DFFE_PP_/CLK``       287.5   289.6   2.0
``u_out_port.spare_data[6]$_DFFE_PP_/CLK``       290.6   292.6   2.0
``u_out_port.spare_data[7]$_DFFE_PP_/CLK``       287.4   289.5   2.0
``u_out_port.spare_data[8]$_DFFE_PP_/CLK``       290.8   292.8   2.0
``u_out_port.spare_data[9]$_DFFE_PP_/CLK``       291.4   293.4   2.0
``u_out_port.spare_data[10]$_DFFE_PP_/CLK``      290.7   292.7   2.0
``u_out_port.spare_data[11]$_DFFE_PP_/CLK``      290.6   292.6   2.0
``u_out_port.spare_data[12]$_DFFE_PP_/CLK``      289.6   291.6   2.0
``u_out_port.spare_data[13]$_DFFE_PP_/CLK``      289.9   292.0   2.0
``u_out_port.spare_data[14]$_DFFE_PP_/CLK``      289.9   291.9   2.0
``u_out_port.spare_data[15]$_DFFE_PP_/CLK``      288.1   290.1   2.0
``u_out_port.spare_data[16]$_DFFE_PP_/CLK``      289.9   291.9   2.0
``u_out_port.spare_data[17]$_DFFE_PP_/CLK``      289.7   291.7   2.0
``u_out_port.spare_data[18]$_DFFE_PP_/CLK``      290.8   292.8   2.0
``u_out_port.spare_data[19]$_DFFE_PP_/CLK``      290.6   292.6   2.0
``u_out_port.spare_data[20]$_DFFE_PP_/CLK``      289.8   291.8   2.0
``u_out_port.spare_data[21]$_DFFE_PP_/CLK``      287.4   289.4   2.0
``u_out_port.spare_data[22]$_DFFE_PP_/CLK``      287.3   289.3   2.0
``u_out_port.spare_data[23]$_DFFE_PP_/CLK``      287.1   289.1   2.0
``u_out_port.spare_data[24]$_DFFE_PP_/CLK``      288.6   290.6   2.0
``u_out_port.spare_data[25]$_DFFE_PP_/CLK``      287.5   289.5   2.0
``u_out_port.spare_data[26]$_DFFE_PP_/CLK``      288.7   290.8   2.0
``u_out_port.spare_data[27]$_DFFE_PP_/CLK``      288.1   290.1   2.0
``u_out_port.spare_data[28]$_DFFE_PP_/CLK``      288.6   290.6   2.0
``u_out_port.spare_data[29]$_DFFE_PP_/CLK``      289.0   291.0   2.0
``u_out_port.spare_data[30]$_DFFE_PP_/CLK``      287.4   289.4   2.0
``u_out_port.spare_data[31]$_DFFE_PP_/CLK``      290.8   292.8   2.0
``u_out_port.spare_valid$_SDFF_PP0_/CLK``        288.6   290.6   2.0
``u_out_port.tdata[0]$_DFFE_PP_/CLK``            288.0   290.1   2.0
``u_out_port.tdata[1]$_DFFE_PP_/CLK``            287.7   289.7   2.0
``u_out_port.tdata[2]$_DFFE_PP_/CLK``            291.0   293.0   2.0
``u_out_port.tdata[3]$_DFFE_PP_/CLK``            290.1   292.2   2.0
``u_out_port.tdata[4]$_DFFE_PP_/CLK``            287.6   289.6   2.0
``u_out_port.tdata[5]$_DFFE_PP_/CLK``            290.3   292.3   2.0
``u_out_port.tdata[6]$_DFFE_PP_/CLK``            287.5   289.5   2.0
``u_out_port.tdata[7]$_DFFE_PP_/CLK``            291.0   293.0   2.0
``u_out_port.tdata[8]$_DFFE_PP_/CLK``            290.6   292.6   2.0
``u_out_port.tdata[9]$_DFFE_PP_/CLK``            290.8   292.8   2.0
``u_out_port.tdata[10]$_DFFE_PP_/CLK``           290.2   292.3   2.0
``u_out_port.tdata[11]$_DFFE_PP_/CLK``           291.6   293.6   2.0
``u_out_port.tdata[12]$_DFFE_PP_/CLK``           290.5   292.5   2.0
``u_out_port.tdata[13]$_DFFE_PP_/CLK``           289.6   291.6   2.0
``u_out_port.tdata[14]$_DFFE_PP_/CLK``           291.6   293.6   2.0
``u_out_port.tdata[15]$_DFFE_PP_/CLK``           290.2   292.3   2.0
``u_out_port.tdata[16]$_DFFE_PP_/CLK``           290.8   292.8   2.0
``u_out_port.tdata[17]$_DFFE_PP_/CLK``           290.4   292.4   2.0
``u_out_port.tdata[18]$_DFFE_PP_/CLK``           290.8   292.8   2.0
``u_out_port.tdata[19]$_DFFE_PP_/CLK``           289.6   291.6   2.0
``u_out_port.tdata[20]$_DFFE_PP_/CLK``           289.5   291.6   2.0
``u_out_port.tdata[21]$_DFFE_PP_/CLK``           290.4   292.4   2.0
``u_out_port.tdata[22]$_DFFE_PP_/CLK``           290.4   292.4   2.0
``u_out_port.tdata[23]$_DFFE_PP_/CLK``           290.4   292.5   2.0
``u_out_port.tdata[24]$_DFFE_PP_/CLK``           290.6   292.6   2.0
``u_out_port.tdata[25]$_DFFE_PP_/CLK``           287.5   289.5   2.0
``u_out_port.tdata[26]$_DFFE_PP_/CLK``           288.3   290.4   2.0
``u_out_port.tdata[27]$_DFFE_PP_/CLK``           290.9   293.0   2.0
``u_out_port.tdata[28]$_DFFE_PP_/CLK``           290.5   292.6   2.0
``u_out_port.tdata[29]$_DFFE_PP_/CLK``           289.0   291.0   2.0
``u_out_port.tdata[30]$_DFFE_PP_/CLK``           288.7   290.8   2.0
``u_out_port.tdata[31]$_DFFE_PP_/CLK``           290.7   292.7   2.0
``u_rx_port.ready$_SDFF_PP0_/CLK``               300.1   302.1   2.0
``u_rx_port.sample[0]$_DFFE_PP_/CLK``            291.1   293.1   2.0
``u_rx_port.sample[1]$_DFFE_PP_/CLK``            291.0   293.1   2.0
``u_rx_port.sample[2]$_DFFE_PP_/CLK``            293.3   295.3   2.0
``u_rx_port.sample[3]$_DFFE_PP_/CLK``            290.8   292.8   2.0
``u_rx_port.sample[4]$_DFFE_PP_/CLK``            290.6   292.6   2.0
``u_rx_port.sample[5]$_DFFE_PP_/CLK``            290.8   292.8   2.0
``u_rx_port.sample[6]$_DFFE_PP_/CLK``            291.7   293.7   2.0
``u_rx_port.sample[7]$_DFFE_PP_/CLK``            291.8   293.8   2.0
``u_rx_port.sample[8]$_DFFE_PP_/CLK``            293.1   295.1   2.0
``u_rx_port.sample[9]$_DFFE_PP_/CLK``            291.9   293.9   2.0
``u_rx_port.sample[10]$_DFFE_PP_/CLK``           289.9   291.9   2.0
``u_rx_port.sample[11]$_DFFE_PP_/CLK``           290.4   292.5   2.0
``u_rx_port.sample[12]$_DFFE_PP_/CLK``           290.8   292.8   2.0
``u_rx_port.sample[13]$_DFFE_PP_/CLK``           290.4   292.4   2.0
``u_rx_port.sample[14]$_DFFE_PP_/CLK``           290.5   292.5   2.0
``u_rx_port.sample[15]$_DFFE_PP_/CLK``           290.5   292.5   2.0
``u_rx_port.sample[16]$_DFFE_PP_/CLK``           290.7   292.8   2.0
``u_rx_port.sample[17]$_DFFE_PP_/CLK``           290.8   292.9   2.0
``u_rx_port.sample[18]$_DFFE_PP_/CLK``           291.0   293.0   2.0
``u_rx_port.sample[19]$_DFFE_PP_/CLK``           291.1   293.1   2.0
``u_rx_port.sample[20]$_DFFE_PP_/CLK``           298.4   300.4   2.0
``u_rx_port.sample[21]$_DFFE_PP_/CLK``           298.4   300.4   2.0
``u_rx_port.sample[22]$_DFFE_PP_/CLK``           291.2   293.2   2.0
``u_rx_port.sample[23]$_DFFE_PP_/CLK``           291.2   293.2   2.0
``u_rx_port.sample[24]$_DFFE_PP_/CLK``           293.3   295.3   2.0
``u_rx_port.sample[25]$_DFFE_PP_/CLK``           293.5   295.5   2.0
``u_rx_port.sample[26]$_DFFE_PP_/CLK``           293.5   295.5   2.0
``u_rx_port.sample[27]$_DFFE_PP_/CLK``           293.4   295.4   2.0
``u_rx_port.sample[28]$_DFFE_PP_/CLK``           293.5   295.6   2.0
``u_rx_port.sample[29]$_DFFE_PP_/CLK``           292.8   294.8   2.0
``u_rx_port.sample[30]$_DFFE_PP_/CLK``           293.3   295.4   2.0
``u_rx_port.sample[31]$_DFFE_PP_/CLK``           298.2   300.2   2.0
``u_sequencer.obs_slot$_SDFF_PP0_/CLK``          295.3   297.3   2.0
``u_sequencer.rx_number[0]$_SDFFE_PP0P_/CLK``    297.2   299.2   2.0
``u_sequencer.rx_number[1]$_SDFFE_PP0P_/CLK``    297.1   299.2   2.0
``u_sequencer.rx_number[2]$_SDFFE_PP0P_/CLK``    297.1   299.1   2.0
``u_sequencer.rx_number[3]$_SDFFE_PP0P_/CLK``    302.8   304.9   2.0
``u_sequencer.rx_number[4]$_SDFFE_PP0P_/CLK``    301.6   303.6   2.0
``u_sequencer.rx_number[5]$_SDFFE_PP0P_/CLK``    301.7   303.7   2.0
``u_sequencer.rx_number[6]$_SDFFE_PP0P_/CLK``    301.5   303.6   2.0
``u_sequencer.rx_number[7]$_SDFFE_PP0P_/CLK``    300.0   302.1   2.0
``u_sequencer.rx_number[8]$_SDFFE_PP0P_/CLK``    300.1   302.1   2.0
``u_sequencer.rx_number[9]$_SDFFE_PP0P_/CLK``    300.2   302.2   2.0
``u_sequencer.rx_number[10]$_SDFFE_PP0P_/CLK``   300.1   302.1   2.0
``u_sequencer.rx_number[11]$_SDFFE_PP0P_/CLK``   301.5   303.5   2.0
``u_sequencer.rx_number[12]$_SDFFE_PP0P_/CLK``   302.0   304.0   2.0
``u_sequencer.rx_number[13]$_SDFFE_PP0P_/CLK``   293.8   295.8   2.0
``u_sequencer.rx_number[14]$_SDFFE_PP0P_/CLK``   291.7   293.8   2.0
``u_sequencer.rx_number[15]$_SDFFE_PP0P_/CLK``   291.7   293.8   2.0
``u_sequencer.rx_number[16]$_SDFFE_PP0P_/CLK``   292.0   294.0   2.0
``u_sequencer.rx_number[17]$_SDFFE_PP0P_/CLK``   291.7   293.7   2.0
``u_sequencer.rx_number[18]$_SDFFE_PP0P_/CLK``   291.9   293.9   2.0
``u_sequencer.rx_number[19]$_SDFFE_PP0P_/CLK``   291.7   293.7   2.0
``u_sequencer.rx_number[20]$_SDFFE_PP0P_/CLK``   292.0   294.1   2.0
``u_sequencer.rx_number[21]$_SDFFE_PP0P_/CLK``   292.0   294.1   2.0
``u_sequencer.rx_number[22]$_SDFFE_PP0P_/CLK``   291.8   293.9   2.0
``u_sequencer.rx_number[23]$_SDFFE_PP0P_/CLK``   292.0   294.0   2.0
``u_sequencer.rx_number[24]$_SDFFE_PP0P_/CLK``   291.9   293.9   2.0
``u_sequencer.rx_number[25]$_SDFFE_PP0P_/CLK``   291.9   294.0   2.0
``u_sequencer.rx_number[26]$_SDFFE_PP0P_/CLK``   292.2   294.2   2.0
``u_sequencer.rx_number[27]$_SDFFE_PP0P_/CLK``   292.0   294.0   2.0
``u_sequencer.rx_number[28]$_SDFFE_PP0P_/CLK``   292.0   294.1   2.0
``u_sequencer.rx_number[29]$_SDFFE_PP0P_/CLK``   300.0   302.0   2.0
``u_sequencer.rx_number[30]$_SDFFE_PP0P_/CLK``   292.0   294.1   2.0
``u_sequencer.rx_number[31]$_SDFFE_PP0P_/CLK``   302.8   304.8   2.0
``u_sequencer.slot$_SDFF_PP0_/CLK``              301.5   303.5   2.0
===============================================  ======  ======  ==========
