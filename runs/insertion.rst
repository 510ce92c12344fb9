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
which changes only the tree stage and the Makefile's thread count. Its
figures follow in the release record.
