Runs
====

Each row is one run of the flow on the full-size block. Slack is in ps at the
SS corner (0.63 V, 100 C) with 5% OCV and the clock's uncertainty; hold is at
FF. Placement-stage timing has ideal clocks. Area is the placed design area
(cells, taps and macros) over the core. Runs that decided something have a
record below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func_A
     - TNS func_A
     - WNS func_B
     - Hold WNS
     - Overflow
     - DRC
     - Cells / area
   * - 1 :doc:`synth_first`
     - abe465d
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 104,800 cells, 18,218 um²
   * - 2 :doc:`place_ripple`
     - abe465d
     - placement, stopped in repair
     - −776.9
     - −1,060,630
     - not reached
     - not reached
     - n/a
     - n/a
     - 104,633 cells
   * - 3 :doc:`synth_taps`
     - b286050
     - synthesis (four variants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 79,531 cells at 6 taps
   * - 4 :doc:`place_counts`
     - b286050
     - placement
     - −72.0
     - −687.7
     - +34.5
     - −19.7
     - n/a
     - n/a
     - 79,531 cells
   * - 5 :doc:`place_trial_tree`
     - 8c1f7b6
     - placement and trial tree
     - −2.9
     - −6.2
     - +134.4
     - −21.3
     - n/a
     - n/a
     - 79,418 cells, 16,523 um², 52%
   * - 6 :doc:`tree_leaves`
     - 648bba2
     - placement and trial tree
     - −0.2
     - −0.2
     - +112.8
     - −21.3
     - n/a
     - n/a
     - 79,418 cells, 53.5%
   * - 7 :doc:`route_first`
     - working tree after aaa3e86
     - global route; detailed route in progress
     - +0.35 (global route)
     - n/a
     - +94.5 (tree)
     - +5.0
     - 0
     - 3 (4th guide iteration of a first detailed route)
     - 86,727 cells
   * - 8 :doc:`route_final`
     - 5c7b5e1
     - detailed route, GDS; sign-off started
     - −6.9 (extracted)
     - −9.7
     - +116.9
     - +2.0 (A, B), −6.0 (shift)
     - 0
     - 2
     - 440,263 fillers added
   * - 8 :doc:`signoff_first`
     - 7fb6c92 (layout of 5c7b5e1)
     - first whole sign-off, on run 8
     - −27.1 (sign-off)
     - −316.4 (sign-off, 40 endpoints)
     - +116.9
     - −6.4 (A), −6.2 (B), −11.2 (shift), sign-off
     - 0
     - 2
     - 86,728 cells, SLVT 2.8%
   * - 9 :doc:`hold_margin`
     - working tree after 7fb6c92
     - global route, stopped
     - +20.7 (global route)
     - 0
     - not reported
     - +20.0 (global route)
     - 0
     - n/a
     - 95,153 cells (11,185 hold buffers)
   * - 10 :doc:`route_eco`
     - e0f62e3
     - detailed route, GDS, whole sign-off
     - −15.2 (sign-off)
     - −28.4
     - +121.2 (flow, extracted)
     - −3.1 (shift, sign-off)
     - 0
     - 0
     - 87,689 cells
   * - 10, ECO :doc:`route_eco`
     - e0f62e3, ECO ed86af0
     - ECO, second route, GDS, whole sign-off
     - −1.3 (sign-off)
     - −2.9
     - +135.7 (sign-off)
     - −15.5 (all modes, sign-off)
     - 0
     - 0
     - 88,099 cells, SLVT 3.0%, 56.2%
   * - 11 :doc:`closure`
     - 1693ef0 to 5c92149
     - detailed route; ECO route not finished
     - +20.4 (flow, global route)
     - 0.0
     - n/a
     - +5.0 (flow, global route)
     - 0
     - 0
     - 85,706 cells, SLVT 2.9%
   * - 12 :doc:`closing`
     - d613b7e
     - ``make signoff`` in one piece; SIGNOFF PASS
     - +10.2 (sign-off)
     - 0.0
     - +129.1 (sign-off)
     - +3.2 (all modes, sign-off)
     - 0
     - 0
     - 86,181 cells, SLVT 2.9%, 55.8%
   * - 13 :doc:`duty_cycle`
     - c2ad115, 2fbf417
     - views; sign-off of timing only
     - +12.7 (sign-off)
     - 0.0
     - +135.2 (sign-off)
     - +2.3 (all modes, sign-off)
     - 0
     - 0
     - n/a
   * - 14 :doc:`insertion`
     - a938692, cbf0b5c
     - views; ``make signoff`` with ``--record``; release 1.0
     - +26.9 (sign-off)
     - 0.0
     - +134.0 (sign-off)
     - +3.8 (all modes, sign-off)
     - 0
     - 0
     - 85,733 cells, SLVT 2.9%, 55.7%
   * - 15 :doc:`shadow_eco`
     - 3586eac, 0aeeefd
     - release 1.1: shadow ECO on run 14, views; ``make signoff-shadow`` with
       ``--record``
     - +13.5 (sign-off)
     - 0.0
     - +135.1 (sign-off)
     - +3.9 (all modes, sign-off)
     - 0
     - 0
     - 85,778 cells, SLVT 2.9%, 55.8%
   * - 16 :doc:`release_1_2_eco`
     - 8a9b1c5
     - release 1.2: ECO on run 15, six trials; detailed route not ended
     - +28.4 (flow estimate after repair, unrouted nets estimated)
     - n/a
     - n/a
     - +3.9 (flow estimate)
     - n/a
     - router stopped (DRT-1231) or markers standing
     - 86,945 cells (85,778 and 1,167 new)
   * - 17 :doc:`release_2_0`
     - d3526e8, 0f8ff8e, a2a8fd1
     - views; ``make signoff`` with ``--record``; release 2.0
     - +30.0 (sign-off)
     - 0.0
     - +138.9 (sign-off)
     - +1.6 (all modes, sign-off)
     - 0
     - 0
     - 88,236 cells, SLVT 3.0%, 57.2%
   * - 18 :doc:`release_2_0_mend`
     - c42966a (stages), f17d582 (sign-off)
     - views; one ``make signoff`` from an empty build folder; release 2.0
     - +30.7 (sign-off)
     - 0.0
     - +128.6 (sign-off)
     - +2.8 (all modes, sign-off)
     - 0
     - 0
     - 85,493 cells, SLVT 3.1%, 56.5%
