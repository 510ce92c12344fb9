First whole sign-off, on the routed database of run 8
====================================================

``signoff run signoff/hic.toml -D layout=build/run8 -j 6 --out
build/signoff/run8`` judged a saved copy of run 8 (commit 5c7b5e1 layout, with
the configuration of commit 7fb6c92). It took 1,899 s and ended::

   SIGNOFF FAIL hic (not signed off): 22 passed; failed: rtl, clocks, electrical, record;
   open: routing, slack, sdc; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, size, structure, design, equiv, coverage, placement, lvs, bench
(17 of 17), crossings (8 of 8, with the entries added after the first attempt),
grid, power (98.8 mW in func_A), parasitics, corners, macros, ir, gatesim (22 of
22), constrained, exceptions, drc (68 of 340 windows; 30,569 markers in 16
rules that stock blocks break too, not judged), mutants and goals.

Failures and their causes
-------------------------

``slack`` (open), worst per mode and corner, in ns::

   setup func_A/SS: -0.0271, u_bridge.core_address[2] to u_bridge.response_data[18]
   hold  func_A/FF: -0.0064, scan_in[14] to u_calib.u_multiply2.carry_stage[19]/SI
   hold  func_B/FF: -0.0062, u_history.write_word[5] to u_history.u_bank1.u_ram/wd_in[5]
   hold  scan_shift/FF: -0.0112, scan_in[14] to u_calib.u_multiply2.carry_stage[19]/SI

The setup path runs from the held address through a 12-way coefficient
select, 48 bits wide, whose decode is buffered three levels deep to a fanout
of 19, and then through the register-space mux into the response register:
777 ps from clock to D. The capture register's clock arrives 48 ps before the
launch register's. Fix: the coefficient files decode the held address into a
register, and the register word is registered; the access ends one cycle
later (commit e0f62e3).

The hold misses lie at the SRAM data inputs and on scan_in, by 3 to 11 ps, in
every mode; the flow had repaired hold with a 5 ps margin on its own estimate.
Fix: the flow's SDC adds 15 ps of hold uncertainty at the SRAM clock pins and
times scan_in against the core clock too.

``electrical``: 23 pins over the 320 ps slew limit in every mode. The worst
(613 ps) are the D pins of constant carry registers, which one tie cell drove
across the die (29 loads), and the SETN pins of the reset synchronizers on
``rst_n``, which had no port buffer; ``port_buffers`` failed on 59 ports
without a buffer. Fix: ``repair_tie_fanout`` gives each load its own tie cell,
``buffer_ports`` and an inserted buffer on each clock port, and repair with a
20% slew and capacitance margin.

``rtl``: 37 registers' next states differed from the RTL, one in each
multiplier: ``product[33]``. The top bit of the carry-save sum row is 1 for
every pair of operands (a SAT proof on ``hic_mult`` alone:
``sat -seq 1 -prove sum_fourth[33] 1'b1`` succeeds), so synthesis replaced the
register by a constant, and from an arbitrary start the RTL's register could
hold 0. Fix: the RTL registers only bits 32 to 0 of the sum row and adds the
constant 1 at bit 33.

``clocks``: in every mode, ``clk_a`` and ``clk_b`` drove the ten falling-edge
flops of the clock mux with no tree between. The port buffers now stand there.

``routing`` (open): the two M4 spacing markers beside the stacked history
SRAMs, already listed. Fix: the stacked banks stand 2.16 um apart.

``sdc`` (open): scan_in has an input delay in func_A and func_B that the
locked limits do not give, as listed.

``record``: ``runs/signoff.csv`` had no row; the next whole run is made with
``--record``.

The project's clock report on the same database (``scripts/clock_report.tcl``,
one session a mode, SS, OpenRCX parasitics)::

   func_A: 10977 clock pins, insertion 329.9 ps at u_canceller.cube_line[0][180]$_SDFF_PP0_/CLK (limit 350.0)
   func_A: 10856 pins on CLK_A, skew 64.2 ps (limit 80.0)
   func_B: 10977 clock pins, insertion 327.4 ps at u_canceller.cube_line[0][180]$_SDFF_PP0_/CLK (limit 350.0)
   func_B: 10856 pins on CLK_B, skew 64.2 ps (limit 80.0)
   port registers: 167, largest mode difference 2.6 ps at u_core_reset.release_chain[5]$_DFF_PN0_/CLK (limit 25.0)

Its first version stopped with STA-2204, and a second version counted the
clock mux's falling-edge flops, which sit ahead of the select, into the skew
(316 ps): it read each pin's cell by a call that returned no cell name. Both
are fixed. Run with limits of 300, 50 and 2 ps in place of 350, 80 and 25, the
report fails, as it must.

The floorplan check, extended to the SLVT share and, from the DEF, the layers
of routed signal segments, passed on this database: SLVT 2,408 of 86,728
cells (2.8%), utilization 55.9% without fillers, segments on M1 to M7 only
(117 on M7). It failed, as it must, on a copy of the DEF with one segment moved
to M8.
