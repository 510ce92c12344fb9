Release 2.0: a full run of the mended sources
=============================================

Release 2.0 is release 1.1's RTL with three faults mended, laid out by a full
run of the flow from synthesis, since coefficient holding registers in every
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
each micron of wire, through a tap at that net's nearest pin. Five forms were tried on the same placement, each read at the tree stage (insertion from the
stage's own estimate, phases from ``scripts/clock_duty.tcl`` with placement
parasitics):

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
