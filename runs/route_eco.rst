Frozen outline, routed without markers, and the timing ECO
==========================================================

Run 10 is the flow of commit e0f62e3 (RTL freeze, outline 192.402 x 160.38 um)
from synthesis to GDS on 8 threads, followed by the ECO stage of the commits
after it. Stage figures come from the stage logs in ``build/hic/``.

===========  ==============================================================  ==============
Stage        Figures                                                         Time, peak
===========  ==============================================================  ==============
synthesis    79,393 cells (sign-off's count)                                 93 s, 0.5 GB
place        11 TIELO and 33 TIEHI cells for the one tie net, 138 input      390 s, 2.0 GB
             and 85 output port buffers; 80,422 cells, SLVT 0.1%,
             WNS -29.3 ps with ideal clocks (``rxo_tvalid``, through its
             new port buffer)
cts          setup -152.5 / hold -221.0 ps before repair, +4.5 ps setup      272 s, 2.5 GB
             after; 37 hold buffers; 86,614 cells, SLVT 2.9%
shift_hold   855 hold buffers, hold in shift +5.0 ps                         72 s, 2.0 GB
grt          no overflow (M2 44%, M3 34%); setup -45.9 ps before repair,     251 s, 3.3 GB
             +19.7 ps after, hold +5.0 ps, 209 hold buffers; 87,689 cells
route        21,484 violations in the first pass, 0 after the seventh        3,349 s, 30.7 GB
final, GDS   fill, OpenRCX SPEF, GDS                                         61 s and 13 s
===========  ==============================================================  ==============

The 2.16 um gap between the stacked history SRAMs removed the two M4 markers
of run 8: the router ended with none.

Sign-off before the ECO
-----------------------

``signoff run signoff/hic.toml -D layout=build/run10 -j 8 --record`` on a
saved copy of this database took 1,244 s::

   SIGNOFF FAIL hic (not signed off): 24 passed; failed: routing, electrical; open: slack, sdc

- rtl passed (7 of 7), and clocks passed (21 of 21): the clock ports' buffers
  stand between the ports and the clock mux's flops.
- routing failed only on the pending row ``hic:routing``, under which nothing
  failed any more; the row is removed.
- electrical: two pins over the 320 ps slew limit, 337 ps at
  ``u_canceller.g_mac[11].u_mult.data_stage[9]/D``.
- slack: setup -15.2 ps in func_A at SS, ``u_bridge.core_address[2]`` to the
  enable of ``u_oeq.gen_bank[5].u_gate_i`` (the host write's decode to an
  equalizer clock gate, whose clock arrives ahead of the flops'), and hold
  -3.1 ps in scan_shift at FF, ``scan_in[0]`` to a scan input.
- sdc: the listed scan_in input delay of the functional modes.

The project's clock report read 358.7 ps of insertion in func_A and 356.9 ps
in func_B, over the 350 ps limit, at ``u_oeq.line[3][12]``; skew 75.2 ps;
mode difference 1.7 ps. The late sinks are all behind clock gates (288 of the
772 sinks above 345 ps are the equalizer's delay line): from the port, 30 ps in
the new port buffer, 26 ps in the select, 22 ps in the root buffer, then 150 ps
to the clock gate, 46 ps in the gate (``ICGx1_ASAP7_75t_R``, the cell that the
RTL wrapper names) and 79 ps below it.

The ECO
-------

``flow/eco_shift.tcl`` repairs hold in shift with the scan_shift constraints
on the extracted wires (92 hold buffers, -4.5 to +5.0 ps). ``flow/eco.tcl``
then swaps the 51 clock gates to ``ICGx1_ASAP7_75t_SL`` (same footprint),
gives the four clock ports a ``BUFx8_ASAP7_75t_SL``, and repairs slew (20
slew and 3 capacitance violations, 31 buffers), setup (+10.6 ps on the
extraction) and hold (287 buffers, +5.0 ps) against the extracted wires: 346
new or resized cells.

Two ways of routing the changed nets failed on this database. Inside an
incremental global route, the repair stopped with::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_076069_/Y' and net '_018176_' at grid (101745, 154185): found route to 1 pins, expected 10

and two runs of the detailed router on the old wires (after a global route of
all nets, and after one of the unrouted nets alone) reported 1,573,360 and
1,586,337 violations at 60% of their first pass, and the second 2,164,522 at
80%, with memory at 35 GB; both were stopped. The ECO now removes
every signal wire and routes the repaired database again with the routing
stages' settings.

The second route of the ECO (``build/hic/eco.log``, 3,591 s, 33.3 GB peak, with
the shift-mode session 124 s) went from 20,693 violations in its first pass to
0, and the final stage and the GDS followed. The flow's own report on the
extracted database (``build/hic/final_*.rpt``) and the sign-off agree to
0.1 ps::

   final func_A setup_wns_ss -1.3 setup_tns_ss -2.9 hold_wns_ff -15.5 hold_tns_ff -22.8
   final func_B setup_wns_ss 132.1 setup_tns_ss 0.0 hold_wns_ff -15.5 hold_tns_ff -22.8
   final scan_shift setup_wns_ss 277.3 setup_tns_ss 0.0 hold_wns_ff -15.5 hold_tns_ff -24.1

Whole sign-off, ``signoff run signoff/hic.toml -j 8 --record --out
build/signoff/full``, 1,805 s::

   SIGNOFF FAIL hic (not signed off): 25 passed; failed: routing; open: slack, sdc

- electrical now passes (worst slew 302 ps against 320), and so do rtl, equiv,
  gatesim (22 of 22), lvs, drc (0 violations in 68 of 340 windows), clocks
  (clock-pin slew 44.7 ps at TT), crossings, power (99.7 mW at TT) and ir
  (VDD 1.38%, VSS 2.06%; estimates, since the SRAM power is the
  specification's 4 mW and its model is abstract).
- routing failed only on the stale pending row, now removed.
- slack (open): func_A setup -1.3 ps at SS, ``u_interp.delayed_slot[4]`` to
  ``u_basis.cosine_magnitude[0]`` (4 endpoints, -2.9 ps in all); hold -15.5 ps
  at FF in every mode on one scan link, ``u_oeq.eq_sample[11]`` to
  ``u_history.write_word[59]/SI`` (6 endpoints). The repair saw the old wires,
  which the second route replaced: both paths moved after the repair.
- sdc (open): the listed scan_in input delay.

The project's checks on the same database: ``make clock-report`` gives
insertion 343.3 ps in func_A and 341.5 ps in func_B (at
``u_history.u_bank3.u_ram/clk``), within 350, and a mode difference of 1.8 ps,
but skew 81.3 ps against 80: the SLVT gates moved the equalizer's coefficient
registers to 262.0 ps, and one SRAM clock pin stands at 343.3 ps, 5 ps above
the next sink. ``make check-routed`` passes: SLVT 3.0% (2,632 of 88,099
cells), utilization 56.2% without fillers, aspect 1.20, signal segments on M1
to M7 only.

Next: a second ECO round that repairs the few paths against the routed wires
and routes only the changed nets, and a later arrival for the one SRAM clock
pin or an earlier one for the coefficient registers' gates, to bring the skew
under 80 ps.
