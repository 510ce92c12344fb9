Port buffers, tie cells and a 20 ps hold margin, stopped before detailed route
=============================================================================

Run 9 took the fixes of the first whole sign-off (register read path, port
buffers, tie cells, slew margins, the 2.16 um gap between stacked SRAMs) with
the outline fixed at 192.402 x 160.38 um, and repaired setup and hold with a
20 ps margin at every stage. From the stage logs on 8 threads
(``build/hic/place.log``, ``cts.log``, ``grt.log``)::

   place: Inserted 11 tie TIELOx1 / 33 tie TIEHIx1 instances; 138 input and 85 output buffers
   place: 80650 cells, 134 SLVT (0.2%); worst slack max -3.09 (ideal clocks)
   cts:   worst slack max -55.87, worst slack min -223.90 before repair
   cts:   Inserted 11185 hold buffers; 94449 cells, 2505 SLVT (2.7%); worst slack max -6.13
   grt:   worst slack max 20.67, worst slack min 20.01; 95153 cells

Diagnosis: the 10,893 scan chain links are flop-to-flop paths with a few ps
of hold slack, and the 20 ps margin gave nearly each its own buffer (11,185 in
the tree stage against 486 in the whole shift-hold stage of run 8). Setup
closed at the margin at global route.

Fix that followed: the hold margin returned to 5 ps, and the two places where
sign-off read hold worse than the flow get their own margin in the flow's SDC
(15 ps of hold uncertainty at the SRAM clock pins, scan_in timed against the
core clock). The setup margin stays at 20 ps. The run was stopped before
detailed route, since the RTL changed again (the multiplier's constant sum
bit), and run 10 started from synthesis.
