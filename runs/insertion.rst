Insertion delay of the gated branches
=====================================

Run 13 met the duty-cycle rule of the muxed clock but missed the 350 ps
insertion limit: 351.5 ps in func_A and 354.1 ps in func_B on its routed
database, at the 290 registers of the equalizer's delay line
(``u_oeq.u_line_gate``). Every other register came at 325 ps or earlier. This
record gives the cause, the trials on run 13's placement, and the change that
run 14 carries (commit cbf0b5c).

Cause
-----

Read on run 13's tree-stage database with the placement parasitics (clock
wires on M5), late arrivals at SS in func_A:

- The clock gates hang on a tree of their own, whose two inverters one
  branching down (``clkbuf_1_0__f_clk_core``, ``clkbuf_1_1__f_clk_core``) each
  drive 25 or 27 gate drivers spread over half the core. Their output edges
  were 62 ps at the far end.
- The delay line's gate sits 107 um from its inverter. Its clock pin came
  59 ps after that inverter's output (236.3 ps), of which the gate's own
  ``BUFx2`` took 50 ps on the slow edge. Moving that buffer next to the
  inverter and sizing it to ``BUFx8`` changed nothing (237.7 ps): the wire sets
  the delay.
- Below the gate (an ``ICGx1``), the tree builder put three buffer levels
  (``BUFx16f``, four ``BUFx16f``, 35 ``BUFx8``) over a region of 73 x 46 um,
  and the registers came 81 to 117 ps after the gate's clock pin, from 317.3
  to 353.0 ps.
- The balancing can move a late gate up its tree, but not across an inverter
  (the polarity would flip), so the delay line's gate stayed where it was, 29
  to 34 ps after the target.
- Each gate moved up onto the inverters' nets also loads them: after the
  first pass, in which late gates moved up from deeper nets onto them, every
  gate that had not moved came 23 ps later, and the passes after it swung
  the early and late gates back and forth. The balancing now ends with a pass that
  only reads the result, so that the log shows where it ended.

Trials
------

Each trial is the tree stage (``flow/cts.tcl``) with one change, on run 13's
placement (commit c2ad115, 12 threads), read with the placement parasitics.
The latest gated register is the latest clock arrival at SS below any clock
gate, after the stage's legalization and repair. The phases are the shortest
high and low phases of CLK_A at any register at SS, TT and FF, as
``scripts/clock_duty.tcl`` reads them, here on the tree-stage database. The
trial edits and the session scripts that read them are not committed, except
the last one, which is.

==============================================  ===================  ===========================  ===========================
Change                                          Latest gated         Shortest high, SS / TT / FF  Shortest low, SS / TT / FF
==============================================  ===================  ===========================  ===========================
none (run 13's tree)                            353.0 ps             400.5 / 401.2 / 401.3 ps     405.1 / 404.8 / 405.3 ps
late gates drop their tree's first buffer,      347.5 ps             397.9 / 401.2 / 401.3 ps     406.5 / 406.3 / 406.3 ps
driving its loads as ``ICGx4``
late gates' tree buffers one size up            363.8 ps (estimate   not read                     not read
                                                before the repair)
late gates onto the register tree in phase      351.7 ps (before     not read                     not read
                                                the repair)
the clock ports' buffers drive only the         355.1 ps (before     399.9 / 400.6 / 400.7 ps     405.3 / 405.1 / 405.7 ps
select; the clock mux's flops behind a          the repair); every
``BUFx4`` of their own                          register 3.8 ps
                                                earlier
late gates split below their tree's first       355.1 / 351.0 ps     not read                     not read
buffer, one ``ICGx4`` / ``ICGx5`` for each      (before the repair)
buffer of the second level
gates late by over 14 ps onto the net above     341.1 ps (the whole  396.4 / 397.3 / 396.6 ps     406.5 / 407.8 / 408.4 ps
the gates' tree's inverters, driver inverted    gates' tree 20 ps
                                                later)
gates late by over 14 ps onto the nearest       326.3 ps             396.2 / 397.7 / 398.6 ps     405.8 / 406.7 / 406.3 ps
register tree net carrying the clock
inverted, driver inverted, delay buffers
ahead of the driver
the same for gates late by over 21 ps, delay    326.3 ps (delay      400.8 / 400.4 / 400.1 ps     405.8 / 406.7 / 406.3 ps
buffers between the driver and the gate         line 320.2 ps)
(commit cbf0b5c)
the same with one delay buffer always behind    335.0 ps             400.8 / 400.2 / 399.7 ps     405.8 / 406.7 / 406.3 ps
the inverting driver
==============================================  ===================  ===========================  ===========================

The trial of the inverting driver on the net above the gates' tree's
inverters moved four gates there; their wires slowed both inverters and so
every gate below them. Delay buffers ahead of an inverting driver sit where
the clock is inverted, and took 4 ps off the high phase of the registers
behind it (``u_basis.square_term[7]``, 396.2 ps at SS). Behind the driver they
do not. An earlier form, in which the balancing itself moved any late gate
across the inverter in each pass, stopped with a Tcl error in its third pass
(an empty arrival in the SRAM buffers' planning) and was not read.

The change
----------

Commit cbf0b5c: after the balancing, a clock gate still late by more than
21 ps (three times the balancing tolerance) on a net of the clock gates' tree
moves its driver to the nearest register tree net within 40 um that carries
the clock inverted (the nets above the register tree's inverters), and the
driver becomes an ``INVx2``. Two rounds of delay buffers between the driver
and the gate bring it back to the target, and a third round reads the
result. On run 13's placement it moved the delay line's gate
(34.2 ps late, 23.5 um from ``clknet_1_0_0_clk_core_regs``) and
``u_history.u_word_gate`` (26.3 ps, 15.3 um); ``u_calib.u_window_gate``
(21.7 ps) has no such net within 40 um and stays. The tree stage's polarity
check passed (10,960 clock pins in phase). The nets that the balancing
offers to the SRAM buffers are now the register tree's in phase only.

The high phase at FF (400.1 ps on the tree-stage estimate, at the delay
line's registers behind the inverting driver) is the smallest margin of the
change. On run 13 the routed high phase came 0.7 to 1.2 ps above the
tree-stage estimate at each corner.

Run 14
------

Run 14 is ``make views`` with 12 threads in a clean clone: synthesis and
placement from an empty build folder at commit a938692 (the placed database
equals run 13's byte for byte), and the tree stage onward at commit cbf0b5c,
which changes only the tree stage and the Makefile's thread count. The
stages from the tree to the views took 6,751 s.

=====================  ===========================================================  ===============
Stage                  Result                                                       Time, memory
=====================  ===========================================================  ===============
placement              (at a938692; the machine also ran tree trials)               957 s
tree                   the same moves and rounds as the trial of cbf0b5c above;     529 s
                       10,960 clock pins in phase; 84,812 cells, 2.9% SLVT
global route           setup +20.3 ps, hold +4.7 ps (flow)                          282 s
detailed route         0 violations                                                 2,446 s, 32.2 GB
ECO shift session                                                                   143 s
ECO                    28 cells changed (extracted before it: setup +25.1 ps, hold  2,327 s, 34.8 GB
                       -4.8 ps), 85,255 nets routed, 0 violations
=====================  ===========================================================  ===============

Clock figures on the routed, extracted database (``make insertion-report``,
``scripts/clock_report.tcl`` and ``scripts/clock_duty.tcl``, each mode in a
session of its own):

=============================================  =========  ===============================================
Figure                                         Limit      Run 14
=============================================  =========  ===============================================
insertion, func_A (10,909 pins)                350 ps     271.7 to 325.5 ps, mean 291.1 ps
insertion, func_B                              350 ps     274.3 to 328.1 ps, mean 293.6 ps
skew within the core clock                     80 ps      53.8 ps in each mode
mode difference at 167 port registers          25 ps      2.6 ps (``u_rx_port.sample[8]``)
shortest high phase at the registers, func_A   400 ps     401.7 ps SS, 401.3 ps TT, 400.9 ps FF
shortest low phase at the registers, func_A    400 ps     405.2 ps SS, 405.2 ps TT, 405.0 ps FF
select output, func_A                          400 ps     406.7 / 405.7 ps SS, 406.1 / 406.5 ps TT,
                                                          406.0 / 407.1 ps FF (high / low)
shortest phase, func_B                         400 ps     500.7 ps
=============================================  =========  ===============================================

The latest pin is now an SRAM clock pin (``u_history.u_bank3.u_ram/clk``,
whose latency rests on the SRAM's typical-only model and is an estimate);
the delay line's registers, 351.5 ps in run 13, no longer lead. The
shortest high phase, 400.9 ps at FF at the delay line's registers behind the
inverting driver, leaves 0.9 ps; on the tree-stage estimate it read 400.1 ps,
so routing added 0.8 ps, as in run 13.

``make sim-clock-switch-sdf`` (the routed clock path with SDF from OpenSTA
in Icarus, CLK_B at 0 and 51 ps after CLK_A) passed all six runs in 278 s:
shortest phase at the registers 401.8 ps high and 407.0 ps low at SS,
401.4 / 406.5 ps at TT and 401.1 / 405.4 ps at FF; at the select output at
least 406.0 ps.

``make clock-duty`` with ``PHASE_LIMIT=401.5`` on the same database fails, as
it should, on the high phase at TT and FF.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on run 14's build in the same clone,
at commit a97799b (the committed views, the insertion report, the pin order
and the layout picture of run 14; no input of the flow changed, so no stage
ran again but the final timing reports), took 2,116 s. ``signoff run
signoff/hic.toml -j 12 --record`` ended ``SIGNOFF PASS hic: 30 passed; not
applicable: frozen, antenna, levels, record`` and wrote ``runs/signoff.csv``.
Setup at SS: +26.9 ps func_A, +134.0 ps func_B, +195.0 ps scan_shift; hold
+3.8 ps at FF, +9.4 ps at TT and +17.8 ps at SS in every mode; 0 router
violations, DRC clean on 68 of 340 windows, IR drop 1.37% (VDD) and 2.06%
(VSS), 99.4 mW at TT on the mode A workload (estimates for the SRAMs);
85,733 cells, 2.9% SLVT, 55.7% utilization. The own checks then passed:
``clock-report`` (within the limits), ``clock-duty`` (every phase at least
400.0 ps), ``check-routed``, ``sim-scan-shift-routed`` (16 chains, 10,988
cells), ``sim-four-state`` (three reset orders) and ``sim-clock-switch``
(nine runs, 406 ps).

``signoff run signoff/hic.toml -j 12 --release --out build/signoff/release``
on the same build, in the clone at commit f1c3ade (which commits that
``runs/signoff.csv``), ended ``SIGNOFF PASS hic: 31 passed; not applicable:
frozen, antenna, levels`` in 1,449 s. This is release 1.0.
