Placement and trial clock tree
==============================

After the sequencer change, placement met the trial target of 5% of the period
in func_A (``build/hic/place_func_A.rpt``)::

   place func_A setup_wns_ss -2.9 setup_tns_ss -6.2 hold_wns_ff -21.3 hold_tns_ff -761.7
   place func_B setup_wns_ss 134.4 setup_tns_ss 0.0 hold_wns_ff -21.3 hold_tns_ff -761.7

The placed design area is 16,523 um² in a core of 194.51 x 162.27 um, 52%
utilization, with 10,935 flops swapped to ``SDFHx1`` (8 kept out of the
chains). Hold is repaired after the tree, so the hold figures above are not
judged here.

The trial tree, rooted at the ``AO222x2`` select, gave (``build/hic/cts_func_A.rpt``)::

   cts func_A ... sinks 10856 insertion_max 371.2 insertion_min 291.9 skew 79.2
   cts func_B ... insertion_max 367.6 insertion_min 288.3 skew 79.2 port_mode_difference 3.6

The insertion delay is 21 ps over the 350 ps limit and the skew is just inside
80 ps. The mode difference at the port registers is 3.6 ps against 25 ps.
