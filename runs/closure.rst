Balanced gated branches, an ECO that routes only what changed
=============================================================

Run 11 is ``make signoff`` on commit 5c92149 from an empty build folder, on 8
threads. The first invocation (commit 430bbd0) built every stage to the routed
database and stopped in the ECO (see below); the second continued from the
routed database, since no input of the earlier stages had changed. Stage
figures come from the stage logs in ``build/hic/``. A run of the same flow to
the routed database in another folder (preview) gave the same figures to the
last digit.

Causes read in run 10
---------------------

- Skew. The clock report put the equalizer's coefficient registers at 262 ps
  and the bulk of the registers at 300 to 310 ps. The tree builder hung the 51
  clock gates on a shallow tree of their own (3 buffer levels against 6 or 7
  for the registers, ``CTS-0011 Clock net "clk_core" for macros has 51
  sinks``) and did not balance the branches below them. Its own balancer
  reported ``inserted 0 delay buffers``, and ``-balance_levels`` changed
  nothing.
- Enable paths. The same early gate clocks cost every gate enable path its
  difference to the registers: the tree stage of run 10 read -152.5 ps before
  repair, on a host write's decode into a gate enable.
- Setup, func_A, ``u_interp.delayed_slot[4]`` to
  ``u_basis.cosine_magnitude[0]``. Both wire and skew: two wire buffers
  (``wire797``, ``wire736``, 95 ps together) carried the register's output
  from the interpolator's north-west corner to the basis, and the launch clock
  came 48 ps after the capture clock.
- Hold, ``u_oeq.eq_sample[11]`` to ``u_history.write_word[59]/SI``. The link
  is 0.7 um long (the longest of the 10,972 links is 57.6 um, none spans the
  die); the miss came from the clock, an early launch on the equalizer's
  gated branch against a late capture.
- ECO. Its routing replaced every wire (see below), so what it repaired moved.

Fixes
-----

``flow/cts.tcl`` swaps the clock gates to their SLVT twin before the tree and
balances after it. The target is the middle of the ungated registers'
arrivals. An early gate gets ``BUFx2_ASAP7_75t_SL`` delay buffers ahead of its
clock pin, a late one moves up its tree by a level, and each SRAM clock pin
gets a ``BUFx8_ASAP7_75t_SL`` of its own on the register tree net nearest the
target. Three passes correct for the loads and wires that the changes add::

   [INFO FLW-0063] pass 1: 7845 ungated core sinks from 303.2 to 328.5 ps, target 315.8 ps
   [INFO FLW-0065] pass 1: errors before the move, ps: -41.9 -26.3 -41.0 -40.3 -41.5 -22.3 ...
   [INFO FLW-0065] pass 3: errors before the move, ps: -6.6 -3.2 -6.2 -5.6 -6.8 0.4 ...

The clock ports get ``BUFx8_ASAP7_75t_SL`` in the placement stage, and global
placement is timing-driven. ``scan_in[15]``, the head of the HCLK chain, is
timed against HCLK in the functional modes and the flow's constraints.

The ECO (``flow/eco_shift.tcl``, ``flow/eco.tcl``) keeps every wire that it
does not need to change:

- The routed database held the guides of every net, and track assignment laid
  new segments on every guide without looking at the existing wires, which
  gave 1.5 to 2.2 million markers in run 10's attempts. A net that keeps its
  wire now loses its guides, and the router leaves it alone.
- Extraction drops the router's patch shapes (151,489 in a DEF of the test
  database, 238 after ``extract_parasitics``), so the wires are copied aside
  and put back around it.
- The repairs run inside an incremental global route, with placement
  estimates for the nets that they change; the setup repair removes no buffer
  (``GRT-0703`` on a merged net otherwise).
- The scan-enable nets are routed again as well: on run 10's database the
  router stopped twice on one of their pins (``DRT-1231``) though no cell
  near it had changed.
- The first invocation stopped in the shift session's incremental global
  route on one M2 edge over capacity (``GRT-0116``). That route now leaves it
  to the detailed router (``-allow_congestion``).

Figures
-------

===========  ===============================================================  ==============
Stage        Run 11                                                            Time, peak
===========  ===============================================================  ==============
place        ideal-clock setup +9.6 ps (run 10: -29.3 ps)                     664 s, 2.0 GB
cts          before repair setup -15.6 ps (run 10: -152.5 ps); after          337 s, 2.8 GB
             setup +21.4, hold +4.2 ps with 3,602 hold buffers (run 10: 37,
             stopped at -116 ps); 84,848 cells, SLVT 2.9%
shift_hold   437 hold buffers, shift hold +5.0 ps                             59 s, 2.0 GB
grt          no overflow (M2 42%, M3 34%); setup +20.4, hold +5.0 ps,         226 s, 3.3 GB
             419 hold buffers; 85,706 cells
route        19,012 markers in the first pass, 0 at the end                   2,566 s, 29.4 GB
ECO          shift session: hold in shift -6.1 ps before, 441 new or          147 s, 3.4 GB
             resized cells; main session: setup +12.1, hold -11.4 ps on
             the extraction before, 34 new or resized cells, 1,449 nets
             to route; first pass 7,433 markers, 867 after the next
===========  ===============================================================  ==============

In the third pass the router stopped on a scan input pin of a net that kept
its wire::

   [WARNING FLW-0101] eco: net _005256_ of pin u_canceller.square_line\[0\]\[106\]$_SDFF_PP0_/SI routed again

and the ECO routed that net again, as the stage provides. The second attempt
went from 7,503 markers in its first pass to 362 by its ninth, which stood through the seventeenth
and rose to 1,518 in the next (``build/hic/eco.log``, about 85 minutes after
the attempt began). The session ended with that route still running, so run 11
has no ECO database, GDS, views or sign-off.

Not checked or left open
------------------------

- No whole sign-off, clock report, routed-netlist scan shift, duty-cycle
  measurement or view of run 11 was made. Run 11's skew, insertion and slack
  at sign-off are therefore not known; the balanced tree's 43.7 ps of skew is
  a trial on run 10's placement with placement parasitics.
- The ECO's detailed route on the kept wires converges slowly: 1,449 nets
  (the changed ones and the scan-enable nets) took the router over the whole
  die for more than an hour, against 43 minutes for the full route of the
  routing stage. Routing the scan-enable nets again, added to avoid DRT-1231,
  is the first suspect; its count of nets and pins should be cut down.
- DRT-1231 is not understood: it stops the router late in a pass on a pin of
  a net that the ECO did not touch.
