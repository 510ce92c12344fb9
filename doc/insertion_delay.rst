Clock insertion delay
=====================

This report is taken from run 12, the routed database of make signoff on commit
d613b7e, with its OpenRCX parasitics. Each mode is read in an OpenSTA session of
its own at SS (0.63 V, 100 C) with the mode's constraints and 5% OCV, as
sign-off reads it. A figure is the late latency of the rising clock edge from
the clock port to a register or SRAM clock pin, in ps. Clock gates are not
counted as sinks. The report is written by ``make insertion-report``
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
func_A      CLK_A          10909  285.4     347.5    302.7  62.1   met
func_A      CLK_A falling  10     27.5      28.1     27.9          met
func_A      CLK_B falling  10     28.6      29.2     29.0          met
func_A      HCLK           101    100.1     104.3    102.0         met
func_B      CLK_B          10909  283.7     345.8    301.0  62.1   met
func_B      CLK_A falling  10     27.5      28.1     27.9          met
func_B      CLK_B falling  10     28.6      29.2     29.0          met
func_B      HCLK           101    100.1     104.3    102.0         met
scan_shift  SCAN_CLK       11010  117.4     404.4    357.4  287.0  no limit
scan_shift  CLK_A falling  10     27.5      28.1     27.9          no limit
scan_shift  CLK_B falling  10     28.6      29.2     29.0          no limit
==========  =============  =====  ========  =======  =====  =====  ========

SRAM clock pins
---------------

The SRAM has one typical timing view, so the load of its clock pin, and the
latency at it, are estimates.

================================  ======  ======  ==========  ======
Pin                               func_A  func_B  scan_shift  A to B
================================  ======  ======  ==========  ======
``u_calib.u_capture0.u_ram/clk``  305.5   303.8   362.4       1.7
``u_calib.u_capture1.u_ram/clk``  307.6   305.9   364.5       1.7
``u_history.u_bank0.u_ram/clk``   310.5   308.8   367.4       1.7
``u_history.u_bank1.u_ram/clk``   313.4   311.8   370.4       1.7
``u_history.u_bank2.u_ram/clk``   314.2   312.5   371.1       1.7
``u_history.u_bank3.u_ram/clk``   336.9   335.2   393.8       1.7
================================  ======  ======  ==========  ======

Port registers
--------------

The port registers are the registers that the stream inputs reach and those that
drive the stream outputs, 167 in all. The specification limits the difference of
their insertion delay between func_A and func_B to 25 ps. The largest is 1.7 ps,
at ``u_obs_port.sample[6]$_DFFE_PP_/CLK``.

===============================================  ======  ======  ==========
Clock pin                                        func_A  func_B  Difference
===============================================  ======  ======  ==========
``u_core_reset.release_chain[5]$_DFF_PN0_/CLK``  301.4   299.7   1.7
``u_obs_port.ready$_SDFF_PP0_/CLK``              298.5   296.8   1.7
``u_obs_port.sample[0]$_DFFE_PP_/CLK``           299.6   297.9   1.7
``u_obs_port.sample[1]$_DFFE_PP_/CLK``           300.1   298.4   1.7
``u_obs_port.sample[2]$_DFFE_PP_/CLK``           300.4   298.7   1.7
``u_obs_port.sample[3]$_DFFE_PP_/CLK``           300.2   298.6   1.7
``u_obs_port.sample[4]$_DFFE_PP_/CLK``           299.5   297.8   1.7
``u_obs_port.sample[5]$_DFFE_PP_/CLK``           299.4   297.7   1.7
``u_obs_port.sample[6]$_DFFE_PP_/CLK``           299.5   297.8   1.7
``u_obs_port.sample[7]$_DFFE_PP_/CLK``           300.3   298.6   1.7
``u_obs_port.sample[8]$_DFFE_PP_/CLK``           300.4   298.7   1.7
``u_obs_port.sample[9]$_DFFE_PP_/CLK``           299.9   298.2   1.7
``u_obs_port.sample[10]$_DFFE_PP_/CLK``          299.9   298.3   1.7
``u_obs_port.sample[11]$_DFFE_PP_/CLK``          300.7   299.0   1.7
``u_obs_port.sample[12]$_DFFE_PP_/CLK``          300.0   298.3   1.7
``u_obs_port.sample[13]$_DFFE_PP_/CLK``          300.2   298.6   1.7
``u_obs_port.sample[14]$_DFFE_PP_/CLK``          300.1   298.4   1.7
``u_obs_port.sample[15]$_DFFE_PP_/CLK``          300.5   298.9   1.7
``u_obs_port.sample[16]$_DFFE_PP_/CLK``          299.8   298.1   1.7
``u_obs_port.sample[17]$_DFFE_PP_/CLK``          299.8   298.1   1.7
``u_obs_port.sample[18]$_DFFE_PP_/CLK``          299.5   297.8   1.7
``u_obs_port.sample[19]$_DFFE_PP_/CLK``          299.8   298.1   1.7
``u_obs_port.sample[20]$_DFFE_PP_/CLK``          300.3   298.6   1.7
``u_obs_port.sample[21]$_DFFE_PP_/CLK``          300.2   298.6   1.7
``u_obs_port.sample[22]$_DFFE_PP_/CLK``          300.6   298.9   1.7
``u_obs_port.sample[23]$_DFFE_PP_/CLK``          299.9   298.2   1.7
``u_obs_port.sample[24]$_DFFE_PP_/CLK``          299.9   298.2   1.7
``u_obs_port.sample[25]$_DFFE_PP_/CLK``          299.9   298.2   1.7
``u_obs_port.sample[26]$_DFFE_PP_/CLK``          300.7   299.0   1.7
``u_obs_port.sample[27]$_DFFE_PP_/CLK``          299.9   298.3   1.7
``u_obs_port.sample[28]$_DFFE_PP_/CLK``          300.0   298.3   1.7
``u_obs_port.sample[29]$_DFFE_PP_/CLK``          300.2   298.5   1.7
``u_obs_port.sample[30]$_DFFE_PP_/CLK``          299.9   298.2   1.7
``u_obs_port.sample[31]$_DFFE_PP_/CLK``          300.5   298.9   1.7
``u_out_port.head_valid$_SDFF_PP0_/CLK``         289.1   287.5   1.7
``u_out_port.spare_data[0]$_DFFE_PP_/CLK``       288.6   286.9   1.7
``u_out_port.spare_data[1]$_DFFE_PP_/CLK``       294.3   292.6   1.7
``u_out_port.spare_data[2]$_DFFE_PP_/CLK``       294.1   292.5   1.7
``u_out_port.spare_data[3]$_DFFE_PP_/CLK``       294.3   292.6   1.7
``u_out_port.spare_data[4]$_DFFE_PP_/CLK``       294.2   292.5   1.7
``u_out_port.spare_data[5]$_DFFE_PP_/CLK``       293.9   292.2   1.7
``u_out_port.spare_data[6]$_DFFE_PP_/CLK``       293.9   292.2   1.7
``u_out_port.spare_data[7]$_DFFE_PP_/CLK``       294.3   292.6   1.7
``u_out_port.spare_data[8]$_DFFE_PP_/CLK``       293.6   291.9   1.7
``u_out_port.spare_data[9]$_DFFE_PP_/CLK``       293.6   291.9   1.7
``u_out_port.spare_data[10]$_DFFE_PP_/CLK``      293.8   292.1   1.7
``u_out_port.spare_data[11]$_DFFE_PP_/CLK``      294.0   292.3   1.7
``u_out_port.spare_data[12]$_DFFE_PP_/CLK``      294.4   292.8   1.7
``u_out_port.spare_data[13]$_DFFE_PP_/CLK``      288.4   286.8   1.7
``u_out_port.spare_data[14]$_DFFE_PP_/CLK``      294.2   292.6   1.7
``u_out_port.spare_data[15]$_DFFE_PP_/CLK``      293.5   291.8   1.7
``u_out_port.spare_data[16]$_DFFE_PP_/CLK``      288.4   286.7   1.7
``u_out_port.spare_data[17]$_DFFE_PP_/CLK``      287.1   285.4   1.7
``u_out_port.spare_data[18]$_DFFE_PP_/CLK``      288.5   286.8   1.7
``u_out_port.spare_data[19]$_DFFE_PP_/CLK``      288.5   286.8   1.7
``u_out_port.spare_data[20]$_DFFE_PP_/CLK``      288.5   286.8   1.7
``u_out_port.spare_data[21]$_DFFE_PP_/CLK``      288.5   286.8   1.7
``u_out_port.spare_data[22]$_DFFE_PP_/CLK``      288.6   286.9   1.7
``u_out_port.spare_data[23]$_DFFE_PP_/CLK``      288.6   286.9   1.7
``u_out_port.spare_data[24]$_DFFE_PP_/CLK``      288.5   286.8   1.7
``u_out_port.spare_data[25]$_DFFE_PP_/CLK``      289.0   287.3   1.7
``u_out_port.spare_data[26]$_DFFE_PP_/CLK``      288.4   286.8   1.7
``u_out_port.spare_data[27]$_DFFE_PP_/CLK``      288.8   287.1   1.7
``u_out_port.spare_data[28]$_DFFE_PP_/CLK``      289.0   287.3   1.7
``u_out_port.spare_data[29]$_DFFE_PP_/CLK``      287.1   285.4   1.7
``u_out_port.spare_data[30]$_DFFE_PP_/CLK``      288.5   286.8   1.7
``u_out_port.spare_data[31]$_DFFE_PP_/CLK``      288.9   287.3   1.7
``u_out_port.spare_valid$_SDFF_PP0_/CLK``        289.1   287.4   1.7
``u_out_port.tdata[0]$_DFFE_PP_/CLK``            292.7   291.0   1.7
``u_out_port.tdata[1]$_DFFE_PP_/CLK``            293.8   292.1   1.7
``u_out_port.tdata[2]$_DFFE_PP_/CLK``            292.4   290.7   1.7
``u_out_port.tdata[3]$_DFFE_PP_/CLK``            292.2   290.6   1.7
``u_out_port.tdata[4]$_DFFE_PP_/CLK``            291.8   290.1   1.7
``u_out_port.tdata[5]$_DFFE_PP_/CLK``            292.0   290.4   1.7
``u_out_port.tdata[6]$_DFFE_PP_/CLK``            293.7   292.0   1.7
``u_out_port.tdata[7]$_DFFE_PP_/CLK``            292.3   290.6   1.7
``u_out_port.tdata[8]$_DFFE_PP_/CLK``            291.6   289.9   1.7
``u_out_port.tdata[9]$_DFFE_PP_/CLK``            291.6   290.0   1.7
``u_out_port.tdata[10]$_DFFE_PP_/CLK``           292.4   290.7   1.7
``u_out_port.tdata[11]$_DFFE_PP_/CLK``           291.8   290.1   1.7
``u_out_port.tdata[12]$_DFFE_PP_/CLK``           291.7   290.0   1.7
``u_out_port.tdata[13]$_DFFE_PP_/CLK``           291.8   290.1   1.7
``u_out_port.tdata[14]$_DFFE_PP_/CLK``           291.7   290.0   1.7
``u_out_port.tdata[15]$_DFFE_PP_/CLK``           291.7   290.0   1.7
``u_out_port.tdata[16]$_DFFE_PP_/CLK``           291.9   290.2   1.7
``u_out_port.tdata[17]$_DFFE_PP_/CLK``           291.7   290.0   1.7
``u_out_port.tdata[18]$_DFFE_PP_/CLK``           291.7   290.1   1.7
``u_out_port.tdata[19]$_DFFE_PP_/CLK``           291.8   290.1   1.7
``u_out_port.tdata[20]$_DFFE_PP_/CLK``           292.2   290.5   1.7
``u_out_port.tdata[21]$_DFFE_PP_/CLK``           293.1   291.4   1.7
``u_out_port.tdata[22]$_DFFE_PP_/CLK``           292.6   290.9   1.7
``u_out_port.tdata[23]$_DFFE_PP_/CLK``           293.0   291.4   1.7
``u_out_port.tdata[24]$_DFFE_PP_/CLK``           292.7   291.0   1.7
``u_out_port.tdata[25]$_DFFE_PP_/CLK``           293.0   291.3   1.7
``u_out_port.tdata[26]$_DFFE_PP_/CLK``           293.0   291.3   1.7
``u_out_port.tdata[27]$_DFFE_PP_/CLK``           293.1   291.4   1.7
``u_out_port.tdata[28]$_DFFE_PP_/CLK``           293.0   291.3   1.7
``u_out_port.tdata[29]$_DFFE_PP_/CLK``           294.8   293.1   1.7
``u_out_port.tdata[30]$_DFFE_PP_/CLK``           287.1   285.4   1.7
``u_out_port.tdata[31]$_DFFE_PP_/CLK``           293.1   291.4   1.7
``u_rx_port.ready$_SDFF_PP0_/CLK``               303.4   301.7   1.7
``u_rx_port.sample[0]$_DFFE_PP_/CLK``            290.6   288.9   1.7
``u_rx_port.sample[1]$_DFFE_PP_/CLK``            290.6   288.9   1.7
``u_rx_port.sample[2]$_DFFE_PP_/CLK``            292.1   290.4   1.7
``u_rx_port.sample[3]$_DFFE_PP_/CLK``            290.6   288.9   1.7
``u_rx_port.sample[4]$_DFFE_PP_/CLK``            292.2   290.6   1.7
``u_rx_port.sample[5]$_DFFE_PP_/CLK``            290.6   289.0   1.7
``u_rx_port.sample[6]$_DFFE_PP_/CLK``            292.3   290.6   1.7
``u_rx_port.sample[7]$_DFFE_PP_/CLK``            292.0   290.3   1.7
``u_rx_port.sample[8]$_DFFE_PP_/CLK``            290.5   288.8   1.7
``u_rx_port.sample[9]$_DFFE_PP_/CLK``            292.0   290.3   1.7
``u_rx_port.sample[10]$_DFFE_PP_/CLK``           292.2   290.6   1.7
``u_rx_port.sample[11]$_DFFE_PP_/CLK``           290.8   289.1   1.7
``u_rx_port.sample[12]$_DFFE_PP_/CLK``           290.7   289.1   1.7
``u_rx_port.sample[13]$_DFFE_PP_/CLK``           290.6   289.0   1.7
``u_rx_port.sample[14]$_DFFE_PP_/CLK``           292.0   290.3   1.7
``u_rx_port.sample[15]$_DFFE_PP_/CLK``           290.5   288.8   1.7
``u_rx_port.sample[16]$_DFFE_PP_/CLK``           291.1   289.4   1.7
``u_rx_port.sample[17]$_DFFE_PP_/CLK``           290.5   288.8   1.7
``u_rx_port.sample[18]$_DFFE_PP_/CLK``           290.6   288.9   1.7
``u_rx_port.sample[19]$_DFFE_PP_/CLK``           290.8   289.1   1.7
``u_rx_port.sample[20]$_DFFE_PP_/CLK``           291.2   289.5   1.7
``u_rx_port.sample[21]$_DFFE_PP_/CLK``           291.0   289.3   1.7
``u_rx_port.sample[22]$_DFFE_PP_/CLK``           290.6   288.9   1.7
``u_rx_port.sample[23]$_DFFE_PP_/CLK``           290.6   288.9   1.7
``u_rx_port.sample[24]$_DFFE_PP_/CLK``           290.6   288.9   1.7
``u_rx_port.sample[25]$_DFFE_PP_/CLK``           290.7   289.0   1.7
``u_rx_port.sample[26]$_DFFE_PP_/CLK``           291.4   289.7   1.7
``u_rx_port.sample[27]$_DFFE_PP_/CLK``           290.8   289.1   1.7
``u_rx_port.sample[28]$_DFFE_PP_/CLK``           290.3   288.6   1.7
``u_rx_port.sample[29]$_DFFE_PP_/CLK``           290.8   289.1   1.7
``u_rx_port.sample[30]$_DFFE_PP_/CLK``           291.3   289.6   1.7
``u_rx_port.sample[31]$_DFFE_PP_/CLK``           291.6   289.9   1.7
``u_sequencer.obs_slot$_SDFF_PP0_/CLK``          300.9   299.2   1.7
``u_sequencer.rx_number[0]$_SDFFE_PP0P_/CLK``    299.2   297.5   1.7
``u_sequencer.rx_number[1]$_SDFFE_PP0P_/CLK``    299.2   297.5   1.7
``u_sequencer.rx_number[2]$_SDFFE_PP0P_/CLK``    299.2   297.5   1.7
``u_sequencer.rx_number[3]$_SDFFE_PP0P_/CLK``    300.4   298.7   1.7
``u_sequencer.rx_number[4]$_SDFFE_PP0P_/CLK``    300.4   298.7   1.7
``u_sequencer.rx_number[5]$_SDFFE_PP0P_/CLK``    300.0   298.3   1.7
``u_sequencer.rx_number[6]$_SDFFE_PP0P_/CLK``    299.9   298.2   1.7
``u_sequencer.rx_number[7]$_SDFFE_PP0P_/CLK``    299.8   298.1   1.7
``u_sequencer.rx_number[8]$_SDFFE_PP0P_/CLK``    300.3   298.6   1.7
``u_sequencer.rx_number[9]$_SDFFE_PP0P_/CLK``    300.3   298.6   1.7
``u_sequencer.rx_number[10]$_SDFFE_PP0P_/CLK``   300.1   298.4   1.7
``u_sequencer.rx_number[11]$_SDFFE_PP0P_/CLK``   301.4   299.7   1.7
``u_sequencer.rx_number[12]$_SDFFE_PP0P_/CLK``   298.7   297.0   1.7
``u_sequencer.rx_number[13]$_SDFFE_PP0P_/CLK``   298.5   296.8   1.7
``u_sequencer.rx_number[14]$_SDFFE_PP0P_/CLK``   298.5   296.8   1.7
``u_sequencer.rx_number[15]$_SDFFE_PP0P_/CLK``   298.4   296.7   1.7
``u_sequencer.rx_number[16]$_SDFFE_PP0P_/CLK``   299.7   298.0   1.7
``u_sequencer.rx_number[17]$_SDFFE_PP0P_/CLK``   298.3   296.6   1.7
``u_sequencer.rx_number[18]$_SDFFE_PP0P_/CLK``   298.1   296.5   1.7
``u_sequencer.rx_number[19]$_SDFFE_PP0P_/CLK``   298.7   297.0   1.7
``u_sequencer.rx_number[20]$_SDFFE_PP0P_/CLK``   299.1   297.4   1.7
``u_sequencer.rx_number[21]$_SDFFE_PP0P_/CLK``   299.1   297.4   1.7
``u_sequencer.rx_number[22]$_SDFFE_PP0P_/CLK``   299.2   297.5   1.7
``u_sequencer.rx_number[23]$_SDFFE_PP0P_/CLK``   299.2   297.6   1.7
``u_sequencer.rx_number[24]$_SDFFE_PP0P_/CLK``   297.9   296.2   1.7
``u_sequencer.rx_number[25]$_SDFFE_PP0P_/CLK``   297.7   296.0   1.7
``u_sequencer.rx_number[26]$_SDFFE_PP0P_/CLK``   300.8   299.1   1.7
``u_sequencer.rx_number[27]$_SDFFE_PP0P_/CLK``   301.2   299.5   1.7
``u_sequencer.rx_number[28]$_SDFFE_PP0P_/CLK``   301.0   299.4   1.7
``u_sequencer.rx_number[29]$_SDFFE_PP0P_/CLK``   301.3   299.6   1.7
``u_sequencer.rx_number[30]$_SDFFE_PP0P_/CLK``   301.1   299.4   1.7
``u_sequencer.rx_number[31]$_SDFFE_PP0P_/CLK``   300.7   299.1   1.7
``u_sequencer.slot$_SDFF_PP0_/CLK``              299.1   297.4   1.7
===============================================  ======  ======  ==========
