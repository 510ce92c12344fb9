Release 2.0: a full run of the mended sources
=============================================

Run 17 was the first layout of release 2.0's sources. It missed two of the
project's own checks and is not a release; run 18 (``release_2_0_mend``) is
release 2.0's layout. Release 2.0 is release 1.1's RTL with three faults
mended, laid out by a full run of the flow from synthesis, since coefficient holding registers in every
multiplier are more than an ECO on the routed database can place and route.
The faults and their mends are in the design review (cases 34 to 36). This
record holds the synthesis, the tree stage's trials on the new placement, the
run and its sign-off.

Synthesis and placement
-----------------------

The mends add a 36-bit copy of the coefficient to each of the 20 multipliers
of the two FIRs, each behind a clock gate of its own, two token flops and their
synchronizers to the clock mux, and take one flop from the training unit.
Synthesis gave 80,997 cells (release 1.1's patched RTL: 79,353). Placement
read 54% utilization for the design area and an ideal-clock setup slack of
-10.6 ps in func_A on one endpoint, ``obs_tready``, whose budget the tree
sets (``make place`` reports).

The tree stage
--------------

The first tree on this placement left eight clock gates late with no
register tree net carrying the clock inverted within 40 um, so the step that
moves a late gate's driver there did nothing (``flow/cts.tcl``):

.. code-block:: text

   [INFO FLW-0071] result: latest core clock pin at 367.1 ps, SS, placement estimate
   [INFO FLW-0076] u_oeq.u_line_gate.u_cell: 62.8 ps late, no register tree net carrying the clock inverted within 40 um
   [INFO FLW-0076] u_calib.u_window_gate.u_cell: 30.3 ps late, no register tree net carrying the clock inverted within 40 um

The equalizer's delay line gate sits at (21, 14) um, in the south-west corner,
and the nearest pin of an inverted register tree net stood 72 um away
(``clkbuf_2_0_0_clk_core_regs`` at (51, 59) um). Its 290 registers come 84 ps
after its clock pin, through three levels of its own tree. The 20 new gates of the
coefficient copies hang on the gates' tree too, and the delay line gate was
62.8 ps late, against 34.2 ps on run 13's placement. A gate beyond reach now
takes the inverted net that brings the clock to it first, counting 0.3 ps for
each micron of wire, through a tap at that net's nearest pin. The first tree
and four forms of the tap were read on the same placement at the tree stage
(insertion from the stage's own estimate, phases from ``scripts/clock_duty.tcl``
with placement parasitics):

=========================================  ====================  ============================
Tap                                        Delay line's latest   Shortest high phase
                                           register              SS / TT / FF
=========================================  ====================  ============================
none (first tree)                          367.1 ps              not read
``BUFx4``, placed at its own new pin       382.2 ps              not read
``BUFx8`` at the net's nearest pin,        323.2 ps              399.2 / 398.9 / 398.9 ps
driver an ``INVx2``
``INVx8``, driver a buffer                 326.2 ps              401.1 / 399.3 / 398.9 ps
``BUFx4`` and ``INVx8``, driver a buffer,  337.3 ps              400.7 / 400.6 / 400.5 ps
root net a candidate
=========================================  ====================  ============================

The second form was a fault of the script: the tap joined the net before its
place was chosen, so the nearest pin of that net was the tap's own, at the
origin. With a tap buffer the gate's registers lost the high phase, since
the buffer and its long wire delayed the rising edge on the inverted part of
the tree, on top of the inverted levels above it. With a tap inverter, whose
input is large, seven taps on ``clknet_0_clk_core_regs`` slowed that net and
took about 1.5 ps of high phase from every register (5,608 of 11,629 sinks
under 400.5 ps at FF). The last form, a ``BUFx4`` for a small load and an
``INVx8`` for the wire, is the one in the flow: every phase at the tree stage
is at least 400.5 ps, 471 sinks are under 401 ps, and the delay line's
registers, now the latest pins, stand at 337.3 ps.

Route and ECO
-------------

``make views`` at 12 threads from the tree stage of commit 0f8ff8e:

=====================  =========================================================  ===============
Stage                  Result                                                     Time, memory
=====================  =========================================================  ===============
tree                   the last form above; 11,700 clock pins in phase            482 s, 2.9 GB
global route           setup +20.5 ps, hold +4.5 ps (flow)                        283 s, 3.4 GB
detailed route         20,513, 2,553, 1,420 ... 5, 0 violations                   2,801 s, 33.1 GB
ECO shift session      316 new or resized cells                                   160 s, 3.6 GB
ECO                    52 cells changed (extracted before it: setup +23.0 ps,     2,909 s, 36.3 GB
                       hold -15.1 ps), 87,689 nets routed, 0 violations
=====================  =========================================================  ===============

The routed clock then missed the duty limit at the delay line's registers on the
low phase (``make clock-duty`` on the final database, each corner in a session
of its own):

.. code-block:: text

   func_A  SS     sink:low      272.4/  334.1   280.1/  339.4   412.3   399.2  u_oeq.line[8][19]$_SDFF_PP0_/CLK
   func_A  TT     sink:low      220.9/  268.3   227.9/  274.1   412.7   399.9  u_oeq.line[1][17]$_SDFF_PP0_/CLK
   clock duty: 2 points with a phase under 400.0 ps

At the tree stage the same registers read 402.8 ps. The long in-phase wire
from the tap to the gate's driver, routed, delays the falling edge more than
the rising one. Cells of the same footprint on that path were swapped in a
timing session on the extracted database and the 288 registers of the delay
line read again:

================================================  ===============================  ===============
Swap                                              Shortest low phase SS / TT / FF  Latest, SS
================================================  ===============================  ===============
none                                              399.26 / 399.91 / 401.27 ps      337.5 ps
tap ``BUFx4`` to LVT                              399.43 ps at SS                  347.3 ps
tap ``BUFx4`` to RVT                              399.97 ps at SS                  364.2 ps
tap ``INVx8`` to LVT                              399.56 ps at SS                  340.8 ps
the gate tree's first ``BUFx16f`` to LVT          399.05 / 399.88 / 401.24 ps      342.3 ps
gate driver ``BUFx2`` to LVT                      401.98 / 401.56 / 402.31 ps      348.4 ps
================================================  ===============================  ===============

Only the driver moves the low phase enough. It also moves the registers
10.9 ps later, which left two hold paths into the delay line at -0.57 and
-0.01 ps at FF. A final-stage script (commit 8cfbce0) swapped the driver and
gave every path under 2 ps of hold at FF the RVT twin of its last LVT hold
buffer (11 buffers), after which hold read 1.58 ps at FF and ``make
clock-duty`` passed (shortest phases 401.1 ps high and 401.6 ps low). But
``make clock-report`` then read the delay line's registers at 350.4 ps of
insertion in func_B, over the 350 ps limit (348.4 ps in func_A):

.. code-block:: text

   func_B: 11752 clock pins, insertion 350.4 ps at u_oeq.line[7][0]$_SDFF_PP0_/CLK (limit 350.0)
   func_B: insertion delay over the limit

The swap is therefore not in the flow (commit a2a8fd1), and the release keeps
the routed clock. Its static duty check misses by 0.74 ps at SS and 0.09 ps
at TT on the low phase of the delay line's registers, and stands in
``signoff/pending``. The SDF simulation of the routed clock path, which has
no OCV, reads every phase at the registers at 401.4 ps or more at SS, TT and
FF (``make sim-clock-switch-sdf``, after a fix of its script for the clock
mux's XNOR2, whose arcs are all conditional). A mend needs a new tree: the
delay line's gate split, or its tap wire shortened or buffered, so that its
registers keep the low phase without the later clock.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on run 17's build at commit 5f94112 (the committed views, the insertion report, the pin order and the layout picture; no stage input changed, so only the final timing reports ran again) ran ``signoff run signoff/hic.toml -j 12 --record``, which ended ``SIGNOFF PASS hic: 30 passed; not applicable: frozen, antenna, levels, record`` and wrote ``runs/signoff.csv``. Setup at SS: +30.0 ps func_A, +138.9 ps func_B, +202.0 ps scan_shift; hold +1.6 ps at FF, +8.2 ps at TT and +15.9 ps at SS in every mode; 0 router violations, 0 opens and shorts; DRC clean on 68 of 340 windows; LVS passes; IR drop 2.06% (VDD) and 2.07% (VSS) and 100.3 mW at TT on the mode A workload (estimates for the SRAMs); 16 planted faults caught; 88,236 cells, 3.0% SLVT.

The project's own checks on the same database, each run on its own:
``make clock-report`` (insertion 337.5 ps func_A and 339.5 ps func_B at
``u_oeq.line[7][0]``, skew 55.4 ps, mode difference 2.0 ps at
``u_obs_port.ready``, within the limits), ``make clock-duty`` (fails, as
above), ``make check-routed`` (fails on utilization, 57.2%; chains of 774 to
775 flops and routing layers pass), ``make clock-spacing`` (no finding;
153 clock nets with a non-default rule), ``make sim-scan-shift-routed`` (16
chains, 11,708 cells), ``make sim-four-state`` (three reset orders) and ``make
sim-clock-switch`` (11 runs, shortest phase 406 ps). ``make
sim-clock-switch-sdf`` passed its six runs in 578 s, shortest phase at the
registers 401.7 / 401.9 ps (high / low) at SS, 401.6 / 401.5 ps at TT and
401.4 / 402.1 ps at FF.
