Clock insertion delay
=====================

This report is taken from run 18 (make signoff from an empty build folder at
commit c42966a, 12 threads), with its OpenRCX parasitics. Each mode is read in
an OpenSTA session of its own at SS (0.63 V, 100 C) with the mode's constraints
and 5% OCV, as sign-off reads it. A figure is the late latency of the rising
clock edge from the clock port to a register or SRAM clock pin, in ps. Clock
gates are not counted as sinks. The report is written by ``make
insertion-report`` (``scripts/insertion_report.tcl``) and is not edited by hand.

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
func_A      CLK_A          11629  282.4     325.6    297.2  43.2   met
func_A      CLK_A falling  11     30.1      30.7     30.5          met
func_A      CLK_B falling  11     29.1      29.7     29.5          met
func_A      HCLK           101    101.4     104.2    103.1         met
func_B      CLK_B          11629  284.4     327.7    299.3  43.2   met
func_B      CLK_A falling  11     30.1      30.7     30.5          met
func_B      CLK_B falling  11     29.1      29.7     29.5          met
func_B      HCLK           101    101.4     104.2    103.1         met
scan_shift  SCAN_CLK       11730  111.1     386.3    355.8  275.2  no limit
scan_shift  CLK_A falling  11     30.1      30.7     30.5          no limit
scan_shift  CLK_B falling  11     29.1      29.7     29.5          no limit
==========  =============  =====  ========  =======  =====  =====  ========

SRAM clock pins
---------------

The SRAM has one typical timing view, so the load of its clock pin, and the
latency at it, are estimates.

================================  ======  ======  ==========  ======
Pin                               func_A  func_B  scan_shift  A to B
================================  ======  ======  ==========  ======
``u_calib.u_capture0.u_ram/clk``  302.6   304.6   363.3       2.0
``u_calib.u_capture1.u_ram/clk``  300.6   302.7   361.3       2.0
``u_history.u_bank0.u_ram/clk``   285.1   287.1   345.8       2.0
``u_history.u_bank1.u_ram/clk``   309.9   311.9   370.6       2.0
``u_history.u_bank2.u_ram/clk``   298.2   300.2   358.9       2.0
``u_history.u_bank3.u_ram/clk``   285.0   287.0   345.7       2.0
================================  ======  ======  ==========  ======

Port registers
--------------

The port registers are the registers that the stream inputs reach and those that
drive the stream outputs, 167 in all. The specification limits the difference of
their insertion delay between func_A and func_B to 25 ps. The largest is 2.0 ps,
at ``u_core_reset.release_chain[5]$_DFF_PN0_/CLK``.

===============================================  ======  ======  ==========
Clock pin                                        func_A  func_B  Difference
===============================================  ======  ======  ==========
``u_core_reset.release_chain[5]$_DFF_PN0_/CLK``  296.4   298.4   2.0
``u_obs_port.ready$_SDFF_PP0_/CLK``              299.5   301.6   2.0
``u_obs_port.sample[0]$_DFFE_PP_/CLK``           296.6   298.6   2.0
``u_obs_port.sample[1]$_DFFE_PP_/CLK``           296.7   298.8   2.0
``u_obs_port.sample[2]$_DFFE_PP_/CLK``           296.9   298.9   2.0
``u_obs_port.sample[3]$_DFFE_PP_/CLK``           297.0   299.0   2.0
``u_obs_port.sample[4]$_DFFE_PP_/CLK``           297.1   299.1   2.0
``u_obs_port.sample[5]$_DFFE_PP_/CLK``           295.7   297.8   2.0
``u_obs_port.sample[6]$_DFFE_PP_/CLK``           297.2   299.2   2.0
``u_obs_port.sample[7]$_DFFE_PP_/CLK``           297.1   299.1   2.0
``u_obs_port.sample[8]$_DFFE_PP_/CLK``           296.7   298.8   2.0
``u_obs_port.sample[9]$_DFFE_PP_/CLK``           297.3   299.3   2.0
``u_obs_port.sample[10]$_DFFE_PP_/CLK``          297.3   299.3   2.0
``u_obs_port.sample[11]$_DFFE_PP_/CLK``          297.1   299.2   2.0
``u_obs_port.sample[12]$_DFFE_PP_/CLK``          297.1   299.1   2.0
``u_obs_port.sample[13]$_DFFE_PP_/CLK``          297.4   299.4   2.0
``u_obs_port.sample[14]$_DFFE_PP_/CLK``          297.3   299.3   2.0
``u_obs_port.sample[15]$_DFFE_PP_/CLK``          297.0   299.0   2.0
``u_obs_port.sample[16]$_DFFE_PP_/CLK``          296.5   298.6   2.0
``u_obs_port.sample[17]$_DFFE_PP_/CLK``          296.5   298.5   2.0
``u_obs_port.sample[18]$_DFFE_PP_/CLK``          296.8   298.8   2.0
``u_obs_port.sample[19]$_DFFE_PP_/CLK``          296.9   299.0   2.0
``u_obs_port.sample[20]$_DFFE_PP_/CLK``          296.9   298.9   2.0
``u_obs_port.sample[21]$_DFFE_PP_/CLK``          295.8   297.8   2.0
``u_obs_port.sample[22]$_DFFE_PP_/CLK``          297.2   299.2   2.0
``u_obs_port.sample[23]$_DFFE_PP_/CLK``          296.9   298.9   2.0
``u_obs_port.sample[24]$_DFFE_PP_/CLK``          296.6   298.6   2.0
``u_obs_port.sample[25]$_DFFE_PP_/CLK``          296.7   298.7   2.0
``u_obs_port.sample[26]$_DFFE_PP_/CLK``          296.7   298.7   2.0
``u_obs_port.sample[27]$_DFFE_PP_/CLK``          296.8   298.8   2.0
``u_obs_port.sample[28]$_DFFE_PP_/CLK``          297.2   299.2   2.0
``u_obs_port.sample[29]$_DFFE_PP_/CLK``          297.5   299.5   2.0
``u_obs_port.sample[30]$_DFFE_PP_/CLK``          296.9   298.9   2.0
``u_obs_port.sample[31]$_DFFE_PP_/CLK``          296.9   298.9   2.0
``u_out_port.head_valid$_SDFF_PP0_/CLK``         286.6   288.7   2.0
``u_out_port.spare_data[0]$_DFFE_PP_/CLK``       288.9   291.0   2.0
``u_out_port.spare_data[1]$_DFFE_PP_/CLK``       286.9   288.9   2.0
``u_out_port.spare_data[2]$_DFFE_PP_/CLK``       285.7   287.8   2.0
``u_out_port.spare_data[3]$_DFFE_PP_/CLK``       286.5   288.5   2.0
``u_out_port.spare_data[4]$_DFFE_PP_/CLK``       288.9   290.9   2.0
``u_out_port.spare_data[5]$_DFFE_PP_/CLK``       285.7   287.7   2.0
``u_out_port.spare_data[6]$_DFFE_PP_/CLK``       288.5   290.5   2.0
``u_out_port.spare_data[7]$_DFFE_PP_/CLK``       285.8   287.8   2.0
``u_out_port.spare_data[8]$_DFFE_PP_/CLK``       288.9   290.9   2.0
``u_out_port.spare_data[9]$_DFFE_PP_/CLK``       288.8   290.9   2.0
``u_out_port.spare_data[10]$_DFFE_PP_/CLK``      288.6   290.6   2.0
``u_out_port.spare_data[11]$_DFFE_PP_/CLK``      288.5   290.5   2.0
``u_out_port.spare_data[12]$_DFFE_PP_/CLK``      288.1   290.1   2.0
``u_out_port.spare_data[13]$_DFFE_PP_/CLK``      288.3   290.3   2.0
``u_out_port.spare_data[14]$_DFFE_PP_/CLK``      288.3   290.3   2.0
``u_out_port.spare_data[15]$_DFFE_PP_/CLK``      286.5   288.5   2.0
``u_out_port.spare_data[16]$_DFFE_PP_/CLK``      288.2   290.3   2.0
``u_out_port.spare_data[17]$_DFFE_PP_/CLK``      288.4   290.5   2.0
``u_out_port.spare_data[18]$_DFFE_PP_/CLK``      288.7   290.7   2.0
``u_out_port.spare_data[19]$_DFFE_PP_/CLK``      289.3   291.3   2.0
``u_out_port.spare_data[20]$_DFFE_PP_/CLK``      288.5   290.5   2.0
``u_out_port.spare_data[21]$_DFFE_PP_/CLK``      285.7   287.8   2.0
``u_out_port.spare_data[22]$_DFFE_PP_/CLK``      285.6   287.6   2.0
``u_out_port.spare_data[23]$_DFFE_PP_/CLK``      285.6   287.6   2.0
``u_out_port.spare_data[24]$_DFFE_PP_/CLK``      286.8   288.8   2.0
``u_out_port.spare_data[25]$_DFFE_PP_/CLK``      285.8   287.8   2.0
``u_out_port.spare_data[26]$_DFFE_PP_/CLK``      287.1   289.2   2.0
``u_out_port.spare_data[27]$_DFFE_PP_/CLK``      286.4   288.5   2.0
``u_out_port.spare_data[28]$_DFFE_PP_/CLK``      286.8   288.8   2.0
``u_out_port.spare_data[29]$_DFFE_PP_/CLK``      287.4   289.5   2.0
``u_out_port.spare_data[30]$_DFFE_PP_/CLK``      285.7   287.7   2.0
``u_out_port.spare_data[31]$_DFFE_PP_/CLK``      288.9   290.9   2.0
``u_out_port.spare_valid$_SDFF_PP0_/CLK``        286.8   288.9   2.0
``u_out_port.tdata[0]$_DFFE_PP_/CLK``            285.7   287.7   2.0
``u_out_port.tdata[1]$_DFFE_PP_/CLK``            285.3   287.3   2.0
``u_out_port.tdata[2]$_DFFE_PP_/CLK``            288.6   290.6   2.0
``u_out_port.tdata[3]$_DFFE_PP_/CLK``            288.0   290.1   2.0
``u_out_port.tdata[4]$_DFFE_PP_/CLK``            285.5   287.5   2.0
``u_out_port.tdata[5]$_DFFE_PP_/CLK``            288.2   290.2   2.0
``u_out_port.tdata[6]$_DFFE_PP_/CLK``            285.4   287.4   2.0
``u_out_port.tdata[7]$_DFFE_PP_/CLK``            288.6   290.6   2.0
``u_out_port.tdata[8]$_DFFE_PP_/CLK``            288.5   290.6   2.0
``u_out_port.tdata[9]$_DFFE_PP_/CLK``            288.7   290.7   2.0
``u_out_port.tdata[10]$_DFFE_PP_/CLK``           288.2   290.2   2.0
``u_out_port.tdata[11]$_DFFE_PP_/CLK``           289.2   291.3   2.0
``u_out_port.tdata[12]$_DFFE_PP_/CLK``           288.4   290.4   2.0
``u_out_port.tdata[13]$_DFFE_PP_/CLK``           288.1   290.2   2.0
``u_out_port.tdata[14]$_DFFE_PP_/CLK``           289.2   291.2   2.0
``u_out_port.tdata[15]$_DFFE_PP_/CLK``           288.1   290.2   2.0
``u_out_port.tdata[16]$_DFFE_PP_/CLK``           288.7   290.7   2.0
``u_out_port.tdata[17]$_DFFE_PP_/CLK``           288.3   290.3   2.0
``u_out_port.tdata[18]$_DFFE_PP_/CLK``           288.7   290.7   2.0
``u_out_port.tdata[19]$_DFFE_PP_/CLK``           288.1   290.1   2.0
``u_out_port.tdata[20]$_DFFE_PP_/CLK``           288.1   290.1   2.0
``u_out_port.tdata[21]$_DFFE_PP_/CLK``           288.3   290.3   2.0
``u_out_port.tdata[22]$_DFFE_PP_/CLK``           288.3   290.3   2.0
``u_out_port.tdata[23]$_DFFE_PP_/CLK``           288.4   290.4   2.0
``u_out_port.tdata[24]$_DFFE_PP_/CLK``           288.5   290.5   2.0
``u_out_port.tdata[25]$_DFFE_PP_/CLK``           285.8   287.8   2.0
``u_out_port.tdata[26]$_DFFE_PP_/CLK``           286.7   288.8   2.0
``u_out_port.tdata[27]$_DFFE_PP_/CLK``           288.5   290.6   2.0
``u_out_port.tdata[28]$_DFFE_PP_/CLK``           288.4   290.5   2.0
``u_out_port.tdata[29]$_DFFE_PP_/CLK``           287.4   289.4   2.0
``u_out_port.tdata[30]$_DFFE_PP_/CLK``           286.9   288.9   2.0
``u_out_port.tdata[31]$_DFFE_PP_/CLK``           288.7   290.7   2.0
``u_rx_port.ready$_SDFF_PP0_/CLK``               299.3   301.4   2.0
``u_rx_port.sample[0]$_DFFE_PP_/CLK``            289.1   291.1   2.0
``u_rx_port.sample[1]$_DFFE_PP_/CLK``            289.2   291.2   2.0
``u_rx_port.sample[2]$_DFFE_PP_/CLK``            290.7   292.8   2.0
``u_rx_port.sample[3]$_DFFE_PP_/CLK``            289.0   291.0   2.0
``u_rx_port.sample[4]$_DFFE_PP_/CLK``            288.8   290.8   2.0
``u_rx_port.sample[5]$_DFFE_PP_/CLK``            288.9   290.9   2.0
``u_rx_port.sample[6]$_DFFE_PP_/CLK``            289.6   291.6   2.0
``u_rx_port.sample[7]$_DFFE_PP_/CLK``            289.5   291.5   2.0
``u_rx_port.sample[8]$_DFFE_PP_/CLK``            290.4   292.4   2.0
``u_rx_port.sample[9]$_DFFE_PP_/CLK``            289.6   291.6   2.0
``u_rx_port.sample[10]$_DFFE_PP_/CLK``           288.0   290.0   2.0
``u_rx_port.sample[11]$_DFFE_PP_/CLK``           288.5   290.5   2.0
``u_rx_port.sample[12]$_DFFE_PP_/CLK``           289.0   291.1   2.0
``u_rx_port.sample[13]$_DFFE_PP_/CLK``           288.8   290.8   2.0
``u_rx_port.sample[14]$_DFFE_PP_/CLK``           288.7   290.7   2.0
``u_rx_port.sample[15]$_DFFE_PP_/CLK``           288.7   290.8   2.0
``u_rx_port.sample[16]$_DFFE_PP_/CLK``           288.9   290.9   2.0
``u_rx_port.sample[17]$_DFFE_PP_/CLK``           289.0   291.0   2.0
``u_rx_port.sample[18]$_DFFE_PP_/CLK``           289.4   291.4   2.0
``u_rx_port.sample[19]$_DFFE_PP_/CLK``           289.5   291.5   2.0
``u_rx_port.sample[20]$_DFFE_PP_/CLK``           296.4   298.4   2.0
``u_rx_port.sample[21]$_DFFE_PP_/CLK``           296.4   298.4   2.0
``u_rx_port.sample[22]$_DFFE_PP_/CLK``           289.6   291.6   2.0
``u_rx_port.sample[23]$_DFFE_PP_/CLK``           289.6   291.6   2.0
``u_rx_port.sample[24]$_DFFE_PP_/CLK``           290.8   292.8   2.0
``u_rx_port.sample[25]$_DFFE_PP_/CLK``           290.9   293.0   2.0
``u_rx_port.sample[26]$_DFFE_PP_/CLK``           290.9   292.9   2.0
``u_rx_port.sample[27]$_DFFE_PP_/CLK``           290.9   292.9   2.0
``u_rx_port.sample[28]$_DFFE_PP_/CLK``           290.8   292.9   2.0
``u_rx_port.sample[29]$_DFFE_PP_/CLK``           290.5   292.5   2.0
``u_rx_port.sample[30]$_DFFE_PP_/CLK``           290.8   292.8   2.0
``u_rx_port.sample[31]$_DFFE_PP_/CLK``           296.2   298.2   2.0
``u_sequencer.obs_slot$_SDFF_PP0_/CLK``          293.2   295.3   2.0
``u_sequencer.rx_number[0]$_SDFFE_PP0P_/CLK``    295.2   297.2   2.0
``u_sequencer.rx_number[1]$_SDFFE_PP0P_/CLK``    295.2   297.3   2.0
``u_sequencer.rx_number[2]$_SDFFE_PP0P_/CLK``    295.1   297.1   2.0
``u_sequencer.rx_number[3]$_SDFFE_PP0P_/CLK``    302.5   304.5   2.0
``u_sequencer.rx_number[4]$_SDFFE_PP0P_/CLK``    301.9   303.9   2.0
``u_sequencer.rx_number[5]$_SDFFE_PP0P_/CLK``    301.9   304.0   2.0
``u_sequencer.rx_number[6]$_SDFFE_PP0P_/CLK``    300.9   302.9   2.0
``u_sequencer.rx_number[7]$_SDFFE_PP0P_/CLK``    299.7   301.7   2.0
``u_sequencer.rx_number[8]$_SDFFE_PP0P_/CLK``    299.7   301.7   2.0
``u_sequencer.rx_number[9]$_SDFFE_PP0P_/CLK``    299.7   301.7   2.0
``u_sequencer.rx_number[10]$_SDFFE_PP0P_/CLK``   299.6   301.7   2.0
``u_sequencer.rx_number[11]$_SDFFE_PP0P_/CLK``   300.8   302.8   2.0
``u_sequencer.rx_number[12]$_SDFFE_PP0P_/CLK``   301.2   303.3   2.0
``u_sequencer.rx_number[13]$_SDFFE_PP0P_/CLK``   292.9   294.9   2.0
``u_sequencer.rx_number[14]$_SDFFE_PP0P_/CLK``   291.0   293.0   2.0
``u_sequencer.rx_number[15]$_SDFFE_PP0P_/CLK``   291.0   293.1   2.0
``u_sequencer.rx_number[16]$_SDFFE_PP0P_/CLK``   291.2   293.2   2.0
``u_sequencer.rx_number[17]$_SDFFE_PP0P_/CLK``   291.1   293.2   2.0
``u_sequencer.rx_number[18]$_SDFFE_PP0P_/CLK``   291.0   293.1   2.0
``u_sequencer.rx_number[19]$_SDFFE_PP0P_/CLK``   291.2   293.2   2.0
``u_sequencer.rx_number[20]$_SDFFE_PP0P_/CLK``   291.3   293.3   2.0
``u_sequencer.rx_number[21]$_SDFFE_PP0P_/CLK``   291.4   293.5   2.0
``u_sequencer.rx_number[22]$_SDFFE_PP0P_/CLK``   291.1   293.1   2.0
``u_sequencer.rx_number[23]$_SDFFE_PP0P_/CLK``   291.4   293.4   2.0
``u_sequencer.rx_number[24]$_SDFFE_PP0P_/CLK``   291.2   293.2   2.0
``u_sequencer.rx_number[25]$_SDFFE_PP0P_/CLK``   291.4   293.4   2.0
``u_sequencer.rx_number[26]$_SDFFE_PP0P_/CLK``   291.4   293.4   2.0
``u_sequencer.rx_number[27]$_SDFFE_PP0P_/CLK``   291.2   293.3   2.0
``u_sequencer.rx_number[28]$_SDFFE_PP0P_/CLK``   291.3   293.3   2.0
``u_sequencer.rx_number[29]$_SDFFE_PP0P_/CLK``   299.3   301.3   2.0
``u_sequencer.rx_number[30]$_SDFFE_PP0P_/CLK``   291.2   293.2   2.0
``u_sequencer.rx_number[31]$_SDFFE_PP0P_/CLK``   301.9   303.9   2.0
``u_sequencer.slot$_SDFF_PP0_/CLK``              300.9   302.9   2.0
===============================================  ======  ======  ==========
