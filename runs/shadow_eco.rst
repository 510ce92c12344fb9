Release 1.1: shadow mode as an ECO
==================================

Release 1.1 adds ``CTRL.SHADOW`` as a functional ECO on release 1.0's routed
database (``build/hic/final.odb``, run 14). The RTL, model and bench changes
are the patches in ``eco/shadow``, and ``eco/shadow/eco.tcl`` makes the same
change in the database. This record holds the estimate written before the run,
the run and its figures.

Estimate
--------

The change in the netlist, counted on run 14's database before the run:

============================================================  =====
Cells                                                         Count
============================================================  =====
SHADOW register (``SDFHx1``), on chain 6 after CAL_TERM       1
write and hold gates, as synthesis built CAL_TERM's           2
read-back of bit 2 (address decode and OR)                    3
select inverter                                               1
output selects (``AO22x1``), one a bit                        32
repair: select fanout, slew, hold (allowance)                 11
total                                                         50
============================================================  =====

Fill cells that give their sites to the new cells are not counted in the
estimate.

Trial A (commit bdbd8ae's script with a setup margin of 5 ps) added 45 cells:
the 39 of the edit and 6 buffers of ``repair_design`` on the select nets. Its
flow timing after the repair read +10.4 ps of setup at SS (+28.6 ps on the
released database), on ``u_rx_port.sample[19]`` to
``u_lms.u_product_qq.data_stage[11]``: the select's wire hangs on the RX port
register's output, which also starts the LMS product path. The run below
repairs setup to the flow's own margin of 20 ps, which buffers such outputs.
The estimate is raised before that run by one buffer for each of the 32 RX
port register outputs, to 80 cells, and the goal ``cells_added`` in
``signoff/hic_shadow.toml`` is at most 160.

The edit
--------

``eco/shadow/eco.tcl`` reads ``build/hic/final.odb`` and the flow's
constraints, removes the fill and makes the change by name: the SHADOW
register copies the write and hold gates that synthesis gave CAL_TERM
(``AOI21x1``, ``AO21x1``) with write data bit 2, and takes CAL_TERM's clock
leaf (``clknet_leaf_770_clk_core_regs``, on the register tree), its scan
enable and its place in chain 6, between CAL_TERM and ADAPT. Bit 2 of
``u_regs.register_data`` takes ``shadow & (address[3:0] == 1)`` on top of its
released word (``NAND3x1``, ``NOR3x1``, ``OR2x2``). The 64 pins of the output
buffer's head and spare logic that read the residual register move to 32
``AO22x1`` selects, which take the RX port register's QN while SHADOW is 1.
Each new cell starts at the mean place of the cells on its nets and is
legalized with every released cell locked. The final fill of the release's
own stage (``flow/final.tcl``) fills the sites around them again.

Routing of the changed nets
---------------------------

Trial A, on commit bdbd8ae's script, routed the changed nets alone and kept
every other wire. The router stood at 836 markers after its first pass and
336 after its second. A pass of its own on the placed database of trial A
(``detailed_route -droute_end_iter 0``) gave the markers' sources:

=====================================================  =======
Markers after the first pass                           Count
=====================================================  =======
metal spacing on M2, with a kept clock net               209
metal spacing on M1, with a kept clock net               101
shorts, end-of-line and cut spacing on changed nets      526
=====================================================  =======

Every one of the 310 spacing markers has a net with a non-default rule among
its sources: 113 clock nets keep the double-spacing rules ``CTS_NDR_*`` that
the tree builder gives the roots of each tree and of each clock gate's
subtree (``clknet_0_hclk_tree``, ``clknet_0_u_canceller.bank_clock[7]``,
``u_canceller.bank_clock[9]``). None of these nets was changed. The router
holds their kept wires to the rule's double spacing, and near their pins
those wires come closer than that to the supply rails and to their
neighbours. The markers did not fall in the second pass (101 on M1 and 209
on M2 after both). These
are the M1 and M2 spacing markers of release 1.0's ECO (362 markers from the
9th pass to the 17th), which fell back to a full reroute. Sign-off's DRC of
release 1.0 passes on those same wires, so they break no rule of the kit.

The fix: the script takes the rule off each clock net whose wires stay, for
the detailed route alone, and puts it back afterwards. The 526 markers on
the changed nets are the router's usual first-pass conflicts. With the fix
the route needed no fallback:

==========================  ==========  ===========
Pass                        Trial A     Run 15
==========================  ==========  ===========
1                           836         557
2                           336         26
3                           (stopped)   14
4                                       0
==========================  ==========  ===========

No pin lost its access point (DRT-1231 was not seen).

Run 15
------

Run 15 is ``make shadow-views`` at commit 3586eac on run 14's build, 12
threads, followed by ``make signoff-shadow SIGNOFF_FLAGS=--record`` at commit
0aeeefd, which adds only the committed views and reports.

==========================================  ==============================
Figure                                      Run 15
==========================================  ==============================
cells added by the edit                     39
cells added by the repair                   6 buffers (``repair_design``,
                                            slew on the select nets)
released cells resized in place             4 (VT swap to SLVT:
                                            ``u_rx_port.sample[19]``,
                                            ``[21]``, ``[22]`` and the
                                            inverter after ``[19]``)
released cells moved or removed             none (fill aside)
nets routed by the ECO                      132
routing violations after the ECO            0
setup at SS, flow's timing                  +28.6 ps before the repair,
                                            +21.6 ps after
hold at FF, flow's timing                   +1.1 ps before, +3.8 ps after
ECO stage                                   1,188 s, 34.5 GB peak
fill and extraction (``flow/final.tcl``)    76 s
==========================================  ==============================

The repair to a 20 ps setup margin changed only cells on the RX port
register outputs that the select loads. It swapped the threshold voltage of
four released cells of the same footprint, and their nets were routed again
with the changed ones.

The GDS and SPEF of release 1.1 are written with their dates set to zero
(``scripts/fixed_dates.py``). ``flow/final.tcl`` and ``flow/finish.py`` run a
second time on run 15's ``eco.odb`` in another folder gave the same SHA-256
for both files (``95f3411f…`` and ``03cda3b1…``).

Sign-off
--------

``make signoff-shadow SIGNOFF_FLAGS=--record`` at commit 0aeeefd::

   SIGNOFF PASS hic_shadow: 31 passed; not applicable: antenna, levels, record
   own checks passed: shadow-clock-report shadow-clock-duty shadow-check-routed shadow-scan-shift shadow-four-state shadow-clock-switch

=================================  ===================  ===================
Figure                             Run 14 (1.0)         Run 15 (1.1)
=================================  ===================  ===================
setup at SS, func_A                +26.9 ps             +13.5 ps
setup at SS, func_B                +134.0 ps            +135.1 ps
setup at SS, scan_shift            +195.0 ps            +192.7 ps
hold at FF, every mode             +3.8 ps              +3.9 ps
insertion, func_A / func_B         325.5 / 328.1 ps     325.5 / 328.0 ps
skew, mode difference              53.8 ps, 2.6 ps      53.8 ps, 2.6 ps
shortest phase, func_A             400.9 ps             400.9 ps
cells placed                       85,733               85,778
equivalence                        n/a                  6 of 6 (patched RTL)
frozen                             n/a                  5 of 5, 0 changes
cells added, resized               n/a                  45, 4
nets rerouted (sign-off)           n/a                  252
=================================  ===================  ===================

Sign-off counts 252 rerouted nets against the ECO's 132: the router moved
the wires of 120 untouched nets next to the changed ones while it cleared
the first passes' markers.

The worst setup path of func_A is release 1.0's own, from the core reset's
last stage ``u_core_reset.release_chain[5]`` to ``u_history.lead[23]``: 26.9
ps in run 14 and 13.5 ps in run 15. The SHADOW register's hold gate takes
the reset from ``net4480``, a 45-pin net of the reset tree, and the ECO
routed that net again. The next path, 17.0 ps, is ``u_rx_port.sample[18]``
to the LMS product register. Both met timing, and no further round was run.
A later ECO should take the reset from a net with few pins near the
register, or through a buffer of its own.

``signoff run signoff/hic.toml -j 12`` on run 14's database at commit
bce52a3 ended ``SIGNOFF PASS hic: 31 passed``, so release 1.0 stands beside
it. ``signoff run signoff/hic_shadow.toml -j 12 --release`` on run 15's build,
in a clean checkout of commit 7565e21, ended ``SIGNOFF PASS hic_shadow: 32
passed; not applicable: antenna, levels``, record 19 of 19.

Not done
--------

``make release-1.1`` was not run in one piece from a clean checkout: run 15
ran the ECO and its sign-off on run 14's build, whose stages ``make`` found
up to date. The check that a new net does not take a cell's name was not
seen to fail on a bad input.
