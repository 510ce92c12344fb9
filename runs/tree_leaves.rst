Trial tree within the insertion limit
=====================================

Run 5's trial tree reached 371.2 ps of insertion delay in func_A, 21 ps over
the limit. The latest sinks were the flops that shared a leaf with an SRAM clock
pin, whose load equals about 25 flops, and the path from the select gate to the
first level of the tree.

A strong buffer is now placed and fixed beside the select gate, and each SRAM
clock pin gets a leaf of its own after the tree is built. The clock pins were
also moved fully inside the die. Figures from ``build/hic/cts_func_A.rpt`` and
``cts_func_B.rpt`` (SS, late latency from the clock port, every rising-edge flop
and the SRAM clock pins)::

   cts func_A ... insertion_max 343.7 insertion_min 272.4 skew 71.3 port_registers 167 port_spread_from_mean 9.4
   cts func_B ... insertion_max 341.1 insertion_min 269.7 skew 71.3 ... port_mode_difference 2.7

Placement with the same netlist gave (ideal clocks)::

   place func_A setup_wns_ss -0.2 setup_tns_ss -0.2 hold_wns_ff -21.3 hold_tns_ff -727.3

and +112.8 ps in func_B and +665.6 ps in scan_shift, at 53.5% utilization in a
192.46 x 160.38 um core, with 42 of 80,150 cells in SLVT.

The tree stage repairs nothing yet. Before repair, func_A setup after the tree
is −101.9 ps, all on clock-gate enable checks: the gates are clocked near the
root while their enables come from registers about 300 ps further down the
tree. Hold at FF is −42.9 ps in func_A and −171.9 ps in scan_shift, where
SCAN_CLK reaches the HCLK flops about 300 ps before the core flops. Both go to
the repair after the tree.
