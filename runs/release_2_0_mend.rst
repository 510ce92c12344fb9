Run 18: release 2.0 laid out again, with its phase and area mended
==================================================================

Run 17 (``release_2_0``) passed ``signoff run`` but missed two of the project's
own checks: the static low phase of the muxed clock at the equalizer's delay
line registers (399.26 ps at SS, ``make clock-duty``) and the routed
utilization (57.2% against 54 ± 3%, ``make check-routed``). It was also built
in pieces. Run 18 mends both in the flow, with the RTL and the outline
unchanged, and is one ``make signoff`` from an empty build folder. This record
holds the causes, the trials that chose the changes and the run.

Causes
------

The clock path to the delay line registers was read stage by stage on run 17's
extracted database at SS in func_A (``report`` of each pin's latest rise and
fall arrival of the core clock, one corner loaded). The falling edge gains on
the rising one mainly in one cell, the gate's ``BUFx2`` driver at the end of the
145 um wire from its tap:

.. code-block:: text

   pin                              rise      fall     fall - rise, late
   clock_tap_8/Y (INVx8)            159.66    152.52   -7.14
   clock_gate_driver_68/A           203.68    195.55   -8.13   (145 um of wire)
   clock_gate_driver_68/Y (BUFx2)   235.67    237.24   +1.57   (step +9.70 ps)
   u_oeq.line[8][19]/CLK            334.07    339.45   +5.38

Behind the 49 um tap wire of ``u_oeq.gen_tap[1]``'s gate the same driver adds
2.0 ps. The wire's slow edge is the cause, not the tap or the gate tree.

The routed area of run 17 (cells, taps and macros, without fillers) was
17,642 um² of a 30,857 um² core. Three groups stood out among the cells that
the flow adds:

====================================================  ======  ========  ========
Cells                                                 Count   um²       of core
====================================================  ======  ========  ========
hold buffers, ``BUFx2``                               5,814   423.8     1.37%
scan enable tree from placement (482 ``BUFx16f``)     535     170.1     0.55%
dummy loads of the tree builder (groups over 20)      1,051   113.4     0.37%
====================================================  ======  ========  ========

The hold buffers were all ``BUFx2``, since the platform bars every ``*xp*``
cell and with it the delay cells ``HB1xp67`` to ``HB4xp67``. The scan enable
reaches all 11,708 SE pins, and every mode that sign-off times holds it
constant, so only the slew, capacitance and fanout limits bind its tree; the
timing-driven global placement and the repair built it from large buffers.

Trials
------

Each trial ran the tree stage, the shift hold session and global route on run
17's placed database (commit d3526e8's placement) in a build folder of its own,
at 4, 8 or 12 threads. Phases are from a session that loads one corner,
estimates the wires from the global route and reads every register's clock pin
as ``make clock-duty`` does; on run 17 that estimate read the delay line's low
phase at 402.2 ps against 399.26 ps routed, and the shortest high phase at FF
at 400.24 ps against 401.1 ps routed.

===  =====================================================  ==================================================
No.  Change                                                 Result
===  =====================================================  ==================================================
1    inverters on every tap wire, pieces of at most 50 um;  line registers no longer the shortest low phase;
     hold repair with ``HB1xp67`` to ``HB4xp67`` allowed    ``u_calib.measure*`` (80 um taps, now 2 inverters)
                                                            fall to 399.86 ps high phase at SS; 2,480
                                                            ``HB4xp67`` hold buffers at the tree stage for
                                                            4,679 ``BUFx2``; utilization at global route
                                                            56.75% (run 17: 57.09%)
2    a pair of inverters for each full 100 um of tap wire   only the 145 um tap gets a pair; line registers'
     (the 80 um taps keep none); the tree builder's dummy   low phase 407.13 ps at SS; ungated registers from
     loads left out                                         289.2 to 314.6 ps (run 17 291.5 to 315.4); shortest
                                                            high phase at FF 399.85 ps (run 17 400.24);
                                                            utilization 56.35%
3    scan enable tree rebuilt in the placement stage        the first form found 3 SE pins, since the
                                                            timing-driven global placement had already
                                                            buffered the net; with those buffers removed first,
                                                            534 buffers gave way to 515 ``BUFx4``, and placed
                                                            utilization fell from 54.18 to 53.82%
4    trials 2 and 3 together, from the new placement        the new placement moved the gates: 18 taps, the
                                                            ungated registers from 292.9 to 319.7 ps, latest
                                                            rise 372.3 ps, shortest high phase 397.55 ps at SS
                                                            and 395.72 ps at FF; rejected
5    trial 4 with the dummy loads kept                      the same 18 taps; not read further
6    trial 2's pair rule and hold cells with the dummy      the tree of run 17 with one pair of inverters on
     loads kept; scan enable tree rebuilt at the start of   the delay line's tap; line registers' low phase
     global route, after the tree stage                     407.05 ps at SS; shortest high phase 400.57 ps at
                                                            SS and 400.27 ps at FF (run 17: 400.60 and 400.24);
                                                            latest rise 353.7 ps (run 17 350.6); 536 earlier
                                                            buffers gave way to 517 ``BUFx4``; utilization
                                                            56.41%, setup +20.9 ps, hold +1.8 ps (flow)
===  =====================================================  ==================================================

Leaving out the dummy loads saved 0.38 points of utilization but took 0.4 ps
of high phase at FF from the whole register tree, whose routed margin in run
17 was 1.1 ps, so they stay. Trial 6 is the flow of run 18 (commit c42966a).

Run 18
------

``make signoff SIGNOFF_FLAGS="--record --release"`` at 12 threads from an
empty build folder at commit c42966a built every stage. The tree stage logged
the arrivals, late gates and taps of run 17 (same synthesis, placement and
thread count), and gave the delay line's tap its pair of inverters:

======================  =========================================================  ===============
Stage                   Result                                                     Time, memory
======================  =========================================================  ===============
synthesis to placement  80,991 cells                                               1,282 s, 2.1 GB
tree                    8 taps, the delay line's with 2 repeaters; 2,481 hold      512 s, 2.9 GB
                        buffers (``HB4xp67``); setup +19.1 ps, hold +3.6 ps
shift hold session      168 hold buffers                                           75 s, 2.2 GB
global route            536 scan enable buffers replaced by 517 ``BUFx4``;         313 s, 3.4 GB
                        203 hold buffers; setup +20.9 ps, hold +1.8 ps;
                        utilization 56.41%
detailed route          1,188, 38, 2, 2, 0 violations in the last passes           2,289 s, 32.6 GB
ECO shift session       129 new or resized cells                                   116 s, 3.5 GB
ECO                     43 cells changed (extracted before it: setup +22.1 ps,     2,271 s, 35.5 GB
                        hold -15.5 ps), 84,946 nets routed, 0 violations
final reports (flow)    setup +30.3 ps func_A, +128.2 ps func_B, +132.3 ps         about 5 min
                        scan_shift; hold +2.8 ps at FF
GDS and views                                                                      about 16 min
======================  =========================================================  ===============

The make's sign-off step then ended at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
since it was given both flags, and the make was stopped in its first own
check. Run early on the routed database, the project's routed chain check
(``make check-routed``) had missed every chain (0 flops), since it walked the chains through ``BUF*`` cells only and the hold
buffers are now ``HB4xp67``; it counts those as buffers since commit ca18027,
and still misses a chain whose ``HB4xp67`` no longer drives the next SI pin.

``make signoff SIGNOFF_FLAGS=--record`` at commit f17d582 (the committed views,
insertion report, pin order and layout picture) found every stage up to date.
Its sign-off run (26 minutes) ended ``SIGNOFF PASS hic: 30 passed; not
applicable: frozen, antenna, levels, record``: setup at SS +30.7 ps func_A,
+128.6 ps func_B, +129.3 ps scan_shift; hold +2.8 ps at FF, +9.6 ps at TT and
+17.9 ps at SS in every mode; 0 router violations; DRC clean on 68 of 340
windows; LVS passes; IR drop 1.78% (VDD) and 2.06% (VSS) and 100.0 mW at TT
on the mode A workload (estimates for the SRAMs); 16 planted faults caught;
85,493 cells. The own checks that followed (10 minutes) all passed:

.. code-block:: text

   func_A: 11752 clock pins, insertion 325.6 ps at u_oeq.line[7][0]$_SDFF_PP0_/CLK (limit 350.0)
   func_B: 11752 clock pins, insertion 327.7 ps at u_oeq.line[7][0]$_SDFF_PP0_/CLK (limit 350.0)
   func_B: 11629 pins on CLK_B, skew 43.2 ps (limit 80.0)
   port registers: 167, largest mode difference 2.0 ps at u_obs_port.sample[14]$_DFFE_PP_/CLK (limit 25.0)
   func_A  SS     sink:high     231.2/  285.0   228.9/  279.6   401.5   409.2  u_history.u_bank3.u_ram/clk
   func_A  SS     sink:low      243.2/  301.1   246.5/  301.5   407.3   403.6  u_oeq.gen_tap[6].held_q[0]$_DFF_P_/CLK
   func_A  FF     sink:high     161.8/  198.1   158.1/  192.4   401.2   410.7  u_history.u_bank3.read_data[37]$_DFF_P_/CLK
   clock duty: every phase of the muxed clock is at least 400.0 ps
   ok   utilization 56.5% (cells, taps and macros over the core)
   ok   SLVT 2668 of 85493 cells, 3.1%
   clock-spacing PASS: 0 findings (none), 0 signal nets, 0 clock nets, 15 s
   sim-scan-shift PASS: 15 core chains of 774 to 775 cells and one HCLK chain of 95, 11708 cells, 107 s
   sim-four-state PASS: 3 reset orders, 101 core registers and every control output known after each reset, 10 s
   sim-clock-switch PASS: 11 runs, shortest core clock phase 406 ps, 24 s
   own checks passed: clock-report clock-duty check-routed clock-spacing sim-scan-shift-routed sim-four-state sim-clock-switch

The delay line's registers are no longer the shortest low phase in any corner
(their gate's driver now sees a sharp edge), and they came 11.9 ps earlier than
in run 17 (325.6 against 337.5 ps in func_A); the skew fell from 55.4 to 43.2
ps. ``make sim-clock-switch-sdf`` on the same database (its scripts run one by
one, at commit ca18027) passed its six runs in 320 s, shortest phase at the
registers 401.8 / 406.6 ps (high / low) at SS, 401.8 / 405.4 ps at TT and
401.5 / 405.2 ps at FF.

``runs/signoff.csv`` from that run is committed at d922301, which also
corrects a comment in ``flow/global_route.tcl`` (the only stage input that
differs from c42966a; no command changes). ``signoff run signoff/hic.toml -j 12
--release --out build/signoff/release`` on the same build at d922301 ended
``SIGNOFF PASS hic: 31 passed; not applicable: frozen, antenna, levels`` in
about 25 minutes, with record (19 of 19 figures within their bounds) and the 16
planted faults. At a release only the design's own bench counts for the
mutants: 28 of 30 (mutant 6, and mutant 14 in the clock mux's token logic,
which only the clock-switch bench's ``switch_back`` runs catch), against the
bar of 85%.
