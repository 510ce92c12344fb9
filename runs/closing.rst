Closing run: the ECO routes every net along its guides
======================================================

Run 12 is ``make signoff`` on commit d613b7e, in a clean clone with an empty
build folder, on 8 threads. It ran in one piece in 11,689 s (3 h 15 min) and
33.2 GB at its peak. The whole sign-off passed every check but ``record``,
whose figures were still run 10's; the target then stopped on that verdict
after the project's own checks had all passed. ``signoff run signoff/hic.toml
-j 8 --record`` on the same build renewed ``runs/signoff.csv`` (commit
9bc27f9, which adds only the committed views and their ``[[rebuilt]]``
entries). Up to the routed database and the ECO's shift session the stage logs
equal run 11's line for line, apart from times.

The ECO's route
---------------

Routing only the nets whose pins changed did not converge on this block. The
shift session adds 441 hold buffers to scan links and the main session 34
cells, so 475 cells are legalized among routed nets. Two ways of keeping the
other wires were tried:

===============================  ============================================================
Trial                            Result
===============================  ============================================================
run 11: changed nets and the     1,449 nets; 362 markers (124 metal spacing on M1, 208 on
scan-enable nets                 M2, 27 shorts) from the 9th pass to the 17th, 1,518 in the
                                 18th; one stop on a pin without access point (DRT-1231)
changed nets and every routed    4,410 nets (3,464 of them routed before, found by their
net with a pin-layer shape       shapes on M1 and M2 within 50 nm of a changed cell); 118
near a changed cell              spacing markers on M1 still stood after the second pass,
                                 and the router stopped twice on scan-enable pins of
                                 untouched flops (DRT-1231), the second time after 35
                                 minutes, which restarts the route
every signal net along its       85,685 nets; 19,134 markers in the first pass, 0 after the
guides (run 12)                  8th; 3,829 s for the session, 33.2 GB
===============================  ============================================================

Their cause was not found: the M1 markers stood whether or not the routed
neighbours were routed again. The routing stage's guides stay in the
database, and the incremental global route gives guides to the changed nets,
so every net is routed along its own global route and the repaired paths keep
their layers and corridors. The ECO repairs setup to a 10 ps margin and hold
to 5 ps against the extraction of the routed wires. After the new route, the
flow's own extracted report and sign-off both read +10.2 ps of setup in
func_A at SS and +3.2 ps of hold at FF, so the route cost about 2 ps of the
hold margin and none of the setup margin.

Figures
-------

Stage logs of ``build/hic/`` and the sign-off report of run 12.

============  ==========================================================  ==============
Stage         Run 12                                                      Time, peak
============  ==========================================================  ==============
synthesis     79,525 cells                                                 99 s, 0.5 GB
place         as run 11 (the placement of a CI run shared the machine)     1,012 s, 2.0 GB
cts           before repair setup −15.6 ps; after +21.4 / hold +4.2 ps,     304 s, 2.8 GB
              3,602 hold buffers
shift_hold    437 hold buffers                                             60 s, 2.0 GB
grt           no overflow                                                  234 s, 3.3 GB
route         0 markers after 8 passes                                     3,047 s, 30.4 GB
ECO shift     hold in shift −6.1 ps before, 441 new cells                  159 s, 3.4 GB
ECO main      34 new or resized cells, every net routed, 0 markers         3,829 s, 33.2 GB
views         LEF, netlists, 9 Liberty views, 9 stand-alone SDC            about 14 min
sign-off      29 checks pass; record fails on run 10's figures             about 25 min
============  ==========================================================  ==============

Sign-off, worst slack per mode (ns; setup at SS, hold at the worst corner,
which is FF):

==========  =========  ===========================================================
Mode        Setup      Hold
==========  =========  ===========================================================
func_A      +0.0102    +0.0032 (``u_calib.smaller[31]`` to ``u_calib.measure_plus[31]``)
func_B      +0.1291    +0.0032
scan_shift  +0.1625    +0.0032
==========  =========  ===========================================================

The worst func_A setup path is ``u_oeq.position[2]`` to
``u_lms.coefficient[45]``; the worst hold path at SS and TT is a scan link
(``u_history.write_word[40]`` to ``u_oeq.eq_sample[18]/SI``, +9.2 ps at TT).

Clock report (``make clock-report`` on the closing database):

======================================  =========  ==========================================
Figure                                  Limit      Run 12
======================================  =========  ==========================================
insertion, func_A                       350 ps     347.5 ps (``u_canceller.cube_line[0][143]``)
insertion, func_B                       350 ps     345.8 ps
skew within CLK_A (10,909 pins)         80 ps      62.1 ps (run 10: 81.3 ps)
mode difference at 167 port registers   25 ps      1.7 ps
======================================  =========  ==========================================

``make check-routed``: utilization 55.8%, SLVT 2,516 of 86,181 cells (2.9%),
signals on M1 to M7. The scan shift on the routed netlist (16 chains, 10,988
cells, 855 shift cycles), the four-state reset run and the A-B-A switch with
zero-delay models all passed. ``make check-views-sdc`` read every stand-alone
hand-off SDC with the views' netlist and parasitics and found each port slack
within 0.01 ps of its mode SDC's.

Not checked or left open
------------------------

- The duty cycle of the muxed clock. ``make clock-duty`` on the closing
  database reads the low phase of CLK_A at 366.9 ps at the sinks at SS, 380.1
  ps at TT and 391.9 ps at FF (func_A); the select output alone is at 388.9
  ps at SS. ``make sim-clock-switch-sdf`` fails all six runs, with the low
  phase at the sinks at 376.2 ps at SS and 391.0 ps at FF. A stage trace of run 10's database in OpenSTA accounted for its
  40 ps: the select's default Liberty arc 15.4 ps (its arcs with the side
  inputs that mode A allows give 2.2 to 11.5 ps), the eight tree buffers 18.8
  ps, the port and root buffers 6.7 ps. Inverting the top four tree levels
  brought the sinks to 383 to 384 ps in that trial, which is still short, so
  the select itself must change. No fix is made.
- Insertion stands at 347.5 ps of 350 ps, with little room for a later ECO.
- Hold is met by 3.2 ps at FF.
- The ECO routes every net again, which the earlier trials tried to avoid;
  the slack after it is the sign-off's own.
