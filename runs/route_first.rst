Repair after the tree and the first routing
===========================================

The tree stage now sources the SDC again with the tree built and repairs setup
and hold at SS and FF together. ``build/hic/cts_func_A.rpt`` and
``cts_func_B.rpt`` after repair::

   cts func_A setup_wns_ss -2.0 setup_tns_ss -2.0 hold_wns_ff 2.5 hold_tns_ff 0.0 ... insertion_max 343.7 ... skew 71.3
   cts func_B setup_wns_ss 94.5 setup_tns_ss 0.0 hold_wns_ff 2.5 hold_tns_ff 0.0 ... port_mode_difference 2.7

In scan_shift, SCAN_CLK reaches the HCLK flops through their own select about
300 ps before the core flops, so hold failed by 114 ps on the chain links and
crossings between the two trees. A separate stage (``flow/shift_hold.tcl``)
repairs hold with the scan_shift constraints alone and inserted 486 buffers.

Global routing on M2 to M7 had no overflow (19.05% of the resources used), and
the repair that follows it left (``build/hic/grt.log``)::

   final |       2 |      60 |        1 |      0 |     1 |    +0.0% |    0.350 | ... | u_lms.u_product_ii.data_stage\[7\]$_DFF_P_/D
   final |       0 |     172 |            0 |    +0.1% |   5.003 |   0.000 | u_interp.gen_tap[0].u_mult.data_stage[3]$_DFF_P_/SI

that is +0.35 ps of setup at SS and +5.0 ps of hold at FF on estimated
parasitics, with 86,727 cells. The first detailed route went from 13,546
violations in its first pass to 2,203 in the second and 3 after the fourth
guide iteration, at 27 GB of memory on 8 threads. The route stage was then
started again with a changed script, and its result and the GDS are not
recorded here yet. No sign-off has run on a routed database.
