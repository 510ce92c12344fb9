Duty cycle of the muxed clock: a two-stage select and an inverting pair in the tree
===================================================================================

Run 12 met every sign-off target, but ``make clock-duty`` read the low phase of
CLK_A at the registers at 366.9 ps at SS, against the 400 ps rule. Every stage
of the clock path passed a falling edge later than a rising one, and nothing
on the path gave the difference back. Three causes were found, each from a
stage trace of arrivals in OpenSTA (rise and fall of the clock edge at every
pin from the port to the worst register).

Causes and fixes
----------------

The select. The ``AO222x2`` gate is an AOI222 and an inverter, whose fall is the
slower transition, and in mode A its delay depends on the level of the other
clock at its ``B2`` pin (its Liberty arcs differ by up to 15 ps with that
level). It is now three ``NAND2x2`` gates and a ``NAND3x2`` (commit 7e484ee).
Each edge passes two inverting stages, so each stage's slower transition meets
the other's faster one. On placed trials the select's own share of the fall
less the rise went from +4.9 ps (``AO222``) to -3.5 ps (two ``NAND`` stages,
clock on ``B``) at SS. The clock takes the ``NAND2``'s ``A`` pin (commit
c2ad115), where the difference is about 2 ps larger than at ``B``, to centre
the phases at the registers.

The tree. Its buffers took about 18 ps at SS. The root buffer beside the
select is now an inverter, and so are the register tree's buffers two
branchings down and the clock gates' tree one branching down. The levels
between carry the clock inverted and give back what the levels below take.
The tree builder had put its own root buffer right ahead of the register
tree's first buffer, which the tree stage now removes, and which saves about
13 ps of insertion. The tree stage checks that every clock pin below the
select sees an even number of inverters.

The clock gates. A gate hung on a long tree net saw edges of about 110 ps and
then passed its falling edge 7 to 12 ps later than its rising one, while a gate
behind a local ``BUFx2`` matched within 0.6 ps. Each gate now has a ``BUFx2`` of
its own beside it (commit c2ad115). The clock gates' tree is inverted one
branching down only: two down, the first run of c2ad115 left the late gates
unable to move up across the inverters, with 366 ps of insertion and the high
phase at 397.9 ps (commit fa3e219, and 2fbf417 for a tree buffer without a
load).

Figures
-------

Estimates on the placed tree, from the database of each tree stage with the
placement parasitics (clock wires on M5), func_A, over the 10,909 register and
SRAM clock pins behind the select, early and late:

==============================  ===========  ==============  =================  ==============
Tree                            Corner       Shortest high   Shortest low       Insertion, SS
==============================  ===========  ==============  =================  ==============
run 12's flow (``AO222``)       SS           not read        366.7 ps           354.9 ps
select and inversion, gates on  SS / TT /    402.1 / 401.2   399.8 / 398.5 /    354.1 ps
the tree nets (7e484ee)         FF           / 401.1 ps      399.5 ps
the same, each gate behind its  SS / TT /    401.1 / 401.2   406.3 / 405.3 /    347.3 ps
own buffer (trial)              FF           / 401.1 ps      404.9 ps
run 13 (2fbf417, clock on the   SS / TT /    400.5 / 401.2   405.1 / 404.8 /    353.0 ps
``NAND2``'s ``A`` pin)          FF           / 401.3 ps      405.3 ps
==============================  ===========  ==============  =================  ==============

The run 12 row was read from a tree built this session with run 12's flow; its
routed database read 366.9 ps at SS, so the placed estimate came within 0.2 ps.
The run 13 row is from the tree stage of the run below, before routing.

Run 13
------

Run 13 is ``make views`` with 12 threads in a clean clone. Synthesis and
placement ran from an empty build folder at commit c2ad115. The tree stage and
every later stage ran at commit 2fbf417, whose only changes are to
``flow/cts.tcl``. At the end of the tree stage setup read -14.3 ps and hold
+3.0 ps with placement parasitics; after global route +19.2 ps and +5.0 ps.

============  ==========================================================  ==============
Stage         Run 13                                                      Time, peak
============  ==========================================================  ==============
synthesis                                                                  92 s, 0.5 GB
place                                                                      828 s, 2.0 GB
cts           root inverter, 6 branch inverters, 10,960 clock pins in      437 s, 2.8 GB
              phase
grt           setup +19.2 ps, hold +5.0 ps                                 303 s, 3.3 GB
route         0 violations                                                 2,051 s, 32.2 GB
ECO shift     350 new or resized cells                                     121 s, 3.5 GB
ECO main      27 cells; before it setup +11.5 ps, hold -11.6 ps; 85,565    2,279 s, 35.2 GB
              nets routed, 0 violations
views         LEF, netlists, 9 Liberty views, 9 stand-alone SDC            built
============  ==========================================================  ==============

On the routed, extracted database (``scripts/clock_duty.tcl`` and
``scripts/clock_report.tcl`` run in the clone, 4 threads):

=============================================  =========  ===============================================
Figure                                         Limit      Run 13
=============================================  =========  ===============================================
shortest high phase at the registers, func_A   400 ps     401.7 ps SS, 401.9 ps TT, 402.2 ps FF
shortest low phase at the registers, func_A    400 ps     402.0 ps SS, 401.6 ps TT, 402.2 ps FF
select output, func_A, SS                      400 ps     406.8 ps high, 405.7 ps low
shortest phase, func_B                         400 ps     500.7 ps
insertion, func_A                              350 ps     351.5 ps (``u_oeq.line[3][16]``), a miss
insertion, func_B                              350 ps     354.1 ps, a miss
skew within CLK_A (10,909 pins)                80 ps      74.0 ps
mode difference at 167 port registers          25 ps      2.5 ps
=============================================  =========  ===============================================

``clock duty: every phase of the muxed clock is at least 400.0 ps``, and
``clock report: 2 misses``. The duty cycle is met in both modes and at every
corner, with 1.6 ps to spare. The insertion delay now misses by 1.5 ps in
func_A and 4.1 ps in func_B, at the gated registers of the equalizer's delay
line, whose clock gate now has its own buffer.

Not checked or left open
------------------------

- Run 13 has no whole sign-off run. ``signoff run signoff/hic.toml -j 12
  --only slack,clocks,electrical,sdc,constrained,exceptions,equiv,gatesim`` on
  its build (commit 2fbf417) passed all eight: setup +12.7 ps in func_A,
  +135.2 ps in func_B and +194.4 ps in scan_shift at SS, hold +2.3 ps at FF in
  every mode. Routing, DRC, LVS, IR, power, the function checks, ``rebuilt``
  and ``record`` were not run on it, nor the SDF switch simulation and the
  project's other own checks.
- The insertion delay misses the 350 ps limit. The clock gates' buffers add
  about 15 ps to the gated branches, and the tree stage's balancing moved
  fewer late gates up. Recovering it (a shorter gated branch, or moving the
  gate's buffer into the balancing as its first delay step) needs another run.
  Run 14 (``runs/insertion.rst``) found a different cause, the delay line's
  gate hung far from the clock gates' tree's inverter, and met the limit.
- The duty-cycle margin is 1.6 ps at worst.
- Placement at 12 threads gave a different tree from the trials at 4 and 7
  threads, with 5.7 ps more insertion at the tree stage.
