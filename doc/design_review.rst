Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and worked concrete cases through it. A second
review of the plan followed and added cases 20 to 23. The shadow mode of
release 1.1 was reviewed in the same way against the specification and the
interface, with a small simulation of the RX ports, the sequencer and the
output buffer with the select added, and added cases 24 to 28; it found no
case in which an output sample is wrong. Cases 34 to 36 are faults of release
1.1's RTL, and case 37 is the review of the clock mux that mends case 36. Each
row gives the failing case, its severity, the fix now in the specification and
the bench run or flow run that covers it. Bench runs are named as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Coefficient steps written at r+5 to r+7 reached MACs that latch at slot
       start only at r+8 (mode A) or r+13 (mode B), beyond the 7-cycle limit.
     - serious
     - One step per residual, taken in turn and written at s+7 (4 cycles after
       the residual); the next slot issues its products from s+7 on.
     - ``backpressure`` (random slot spacing 5 to 8, bit-exact), ``workload``,
       ``mode_b``
   * - 2
     - The equalizer's training step used a regressor one or two samples late,
       so tap 0 never moved.
     - serious
     - The regressor of each error is kept with it (x(t0 + i − k)), and the
       step is written in the slot of sample t0 + i + 3.
     - ``training``: convergence and bit-exact taps against the model
   * - 3
     - An AHB write of one capture sample overwrote the other sample of its
       64-bit word.
     - serious
     - Read-modify-write of the word.
     - ``registers``: adjacent samples written and read back
   * - 4
     - With a converged canceller the residual carries no delay information, so
       calibration read noise or drifted without end.
     - serious
     - Calibration correlates the RX sample ahead of the subtraction (the
       residual of an empty canceller) with the basis.
     - ``calibration``: D, fraction and gain equal to the model's
   * - 5
     - After a reset the history was read before it was written, and stale
       memory reached the coefficients.
     - serious
     - Samples are numbered; a read of a sample that has not been written since
       the reset returns zero.
     - ``resets`` (tracking enabled at once after each core reset, random start
       state); gate-level runs from random memory fills
   * - 6
     - ``rst_n`` left the stream handshakes asserted while the clock stopped, so
       transfers completed into a block in reset; an enable cleared while its
       clock was high cut a phase short.
     - serious
     - The core reset clears at once and gates the three handshake outputs; the
       mux enables fall only after ``rst_n`` has passed a falling-edge
       synchronizer in each clock domain.
     - ``resets`` (reset at each cycle of a slot, with backpressure; no
       handshake in reset); clock-switch simulation for phase widths
   * - 7
     - Registers behind clock gates missed the reset and kept random contents.
     - serious
     - ``hic_clock_gate`` ORs the core reset into its enable.
     - ``resets`` from a random start; four-state simulation after reset
   * - 8
     - A clock switch under traffic let data cross between the two clocks, so a
       sample could be lost or taken twice.
     - serious
     - ``clk_sel`` changes only while the neighbors hold the streams; the block
       holds its ready outputs low until the new clock has run 16 cycles.
     - ``switch`` (A to B to A, bit-exact); clock-switch simulation
   * - 9
     - The planned outline left 0.056 um² per cell at 54% utilization, below the
       smallest gate.
     - serious
     - The outline is sized from the synthesized cell area.
     - utilization of the first placement (run record)
   * - 10
     - No tap count in 6 to 12 reaches 50,000 cells.
     - serious
     - Cells counted at the first synthesis, ``CANCEL_TAPS`` set nearest 50,000,
       and the planned size corrected if still off.
     - first synthesis run record
   * - 11
     - A chain of AND, OR and AO22 gates ahead of the tree and a stock tree
       exceeded the 350 ps insertion limit.
     - serious
     - A two-stage select (three ``NAND2`` and a ``NAND3``, which replaced
       the first ``AO222x2`` to keep the clock's duty cycle); SLVT clock
       buffers; 40 ps to the root and 290 ps beyond.
     - trial tree at placement; insertion-delay report from the routed
       database (``make clock-report``; run 12: 347.5 ps func_A, 345.8 ps
       func_B; run 13, after the select changed: 351.5 and 354.1 ps, a miss;
       run 14, with the late clock gates moved onto the register tree: 325.5
       and 328.1 ps)
   * - 12
     - Capture memory 1 cannot hold both basis terms.
     - minor
     - ``CTRL.CAL_TERM`` selects the term.
     - ``calibration`` (square and cube)
   * - 13
     - The regressor read could straddle a slot strobe.
     - minor
     - The regressor is carried with its residual.
     - as finding 1
   * - 14
     - Full-scale inputs overflowed the interpolator and the correlator.
     - minor
     - Saturation at every narrowing to 16 bits; 42-bit correlator
       accumulators.
     - ``fullscale``
   * - 15
     - D had no bounds.
     - minor
     - ``τ`` clamped to D_MIN and D_MAX with the fraction held at its end, and
       ``CLAMP`` set.
     - ``calibration`` (clamp case), ``registers`` (D writes)
   * - 16
     - Sample pairing depended on which stream started first after a reset.
     - minor
     - Pairing is by sample number.
     - ``late_obs`` (reset with the observation one sample late)
   * - 17
     - AHB access to capture memory 1 during training was unguarded.
     - minor
     - ERROR response while training or calibration is busy.
     - ``training`` (access during the run)
   * - 18
     - The history channel was narrower than 14 um.
     - minor
     - At least 14 um, planned at 20.
     - floorplan check script
   * - 19
     - Sixteen equal chains cannot include the small HCLK domain.
     - minor
     - 15 core chains of equal length and one HCLK chain.
     - scan chain check and shift simulation
   * - 20
     - In mode B an observation sample arriving 3 cycles after its RX sample was
       replaced by zero in the next slot, and every later pairing slipped by one
       sample.
     - serious
     - Each observation sample is equalized and stored under its own number;
       RX sample n reads sample n − D; an underrun is flagged only for a
       sample that is missing.
     - ``late_obs`` (observation 3 cycles late, mode B), ``underrun``
   * - 21
     - The sample that first used an LMS step depended on slot spacing, so the
       output was not bit-exact across modes, gaps and backpressure.
     - serious
     - Canceller products issue 2 cycles after the slot starts, so step n is
       first used by est(n + 3) at any spacing; training steps are written in
       a fixed observation slot.
     - ``backpressure`` (random spacing), ``switch``, ``training``
   * - 22
     - One delayed slot in mode A kept every later RX sample waiting in the
       input buffer, at 7 cycles of latency.
     - serious
     - ``rxi_tready`` is high only in a cycle in which a slot can start.
     - ``workload`` latency figure, ``backpressure``, ``late_obs``
   * - 23
     - A clock switch withdrew ``rxo_tvalid`` before the sample was taken.
     - serious
     - An offered output keeps ``rxo_tvalid`` and its data until taken; only new
       slots are held.
     - ``switch`` with backpressure; the bench's stream protocol assertion
   * - 24
     - A SHADOW write while ``rxo_tready`` is held low: the interface let a
       sample already in the output buffer take the new value, so
       ``rxo_tdata`` could change while valid, against the stream rules.
     - moderate
     - A sample keeps the value it entered the output buffer with; samples
       not yet in the buffer switch once, at a free point.
     - ``shadow`` (writes under 30% backpressure and with ``rxo_tready``
       held low; the bench's check that ``rxo_tdata`` holds while valid)
   * - 25
     - A sample accepted just before a clock switch is seen: the clocking
       text said the block issues no new output sample during the hold, but
       that sample completes its slot and is offered at s+4.
     - minor
     - The clocking text now says that no new stream sample is accepted and
       that a sample already accepted completes its slot.
     - ``switch``
   * - 26
     - A SHADOW write during traffic matched both the SHADOW row and the
       general register-write row of the concurrent-requests table.
     - minor
     - The general row now covers the other register fields only.
     - ``shadow``
   * - 27
     - The slot table put the RX sample in a crossing register at s+2 and the
       LMS engine's input at s+4; the RTL holds e(n) in the crossing register
       at s+2 and in the multipliers' input stage at s+2, so the new path from
       the RX port register to the output buffer had no stated budget.
     - minor
     - Slot table corrected; the release 1.1 paragraph of the canceller
       section states the new path.
     - sign-off timing of release 1.1 (``runs/shadow_eco.rst``)
   * - 28
     - The port table still called ``rxo_tdata`` the cleaned sample, and the
       scan section spoke of 15 core chains of equal length, while the ECO
       puts SHADOW's register on one chain.
     - minor
     - Both texts corrected: the chains differ by at most one cell.
     - ``make shadow-scan-shift``
   * - 29
     - A sample already in the output buffer when ``SHADOW`` is written was
       accepted by release 1.1's shadow run with either value, though the
       interface keeps the value that it entered the buffer with. A select
       applied at the buffer's output passed that run.
     - moderate
     - The shadow run holds every sample pushed before the write
       takes effect to the old value, and writes ``SHADOW`` twice with
       ``rxo_tready`` held low, so that the buffer is full while it changes.
       It fails if no output waited in the buffer during a write.
     - ``shadow``; fault ``shadow_buffer_select``
   * - 30
     - Release 1.1's shadow run required the new value only for RX handshakes
       after the end of the AHB write, about 20 core cycles after the write
       takes effect, so a select that lagged by a sample or by one cycle, or
       that ran one cycle early, passed.
     - moderate
     - The bench takes the switch point from the bus: an RX handshake in a core
       cycle that starts after the HCLK edge ending the write's first
       data-phase cycle takes the new value, and every earlier one keeps the
       old value. Aimed writes put a handshake in the last cycle before that
       edge and in the first after it, in both modes, and the run fails if
       either is not reached. The request edge and the synchronizer depth are
       stated in the specification's register-access section.
     - ``shadow``; faults ``shadow_late_sample``, ``shadow_late_cycle``,
       ``shadow_early_cycle``
   * - 31
     - A ``SHADOW`` write during a core reset, one waiting in the bridge as
       ``rst_n`` falls, and one that ``hresetn`` ends were not tested.
     - minor
     - The interface's rules are now checked. A write that meets a core reset
       ends with ERROR and leaves ``SHADOW`` at 0. After a write that
       ``hresetn`` ends, ``CTRL`` reads the old or the written value and the
       outputs agree with it, switching once at most. ``hresetn`` alone keeps
       ``SHADOW``. When such a write takes effect is not fixed by the
       interface, so its switch point is held only to those bounds.
     - ``shadow``; faults ``shadow_request_after_reset``,
       ``shadow_bus_reset``
   * - 32
     - The check in release 1.1's ECO that no new net takes the name of a cell
       was never seen to fail, though trial B of that ECO had made such nets.
     - minor
     - A test copies the ECO script, renames one new net to the name of a new
       cell and requires the run to stop at the check before any placement or
       routing; the unchanged copy must pass the check. The current layout is
       a full run and has no such ECO.
     - ``make shadow-name-guard-test`` and ``make r12-name-guard-test`` at
       commit 5ea1fe5
   * - 33
     - Release 1.1's route took the non-default rule off the 113 kept clock
       nets, which let a new signal wire run beside a clock wire at single
       spacing.
     - moderate
     - A check lists every signal wire closer to a clock wire with the rule
       than the rule's spacing, outside the clock's pin access. Release 1.0
       has no finding and release 1.1 has 9, on 5 of the nets that its ECO
       routed. ``make signoff`` runs the check on the routed database of the
       current sources, whose full route keeps the rule on every clock net.
     - ``make clock-spacing-test`` (CI), ``make clock-spacing`` (an own check
       of ``make signoff``)
   * - 34
     - A canceller coefficient written over AHB during traffic, taking effect
       between two reads of the same word in one slot (the I word at the end
       of ``s + 2`` or ``s + 3``, the Q word at the end of ``s + 3`` or
       ``s + 4``), gave that estimate a real part from one value and an
       imaginary part from the other, at 6 and 12 taps. An equalizer tap
       written between its product cycles tore one equalized sample in the
       same way.
     - serious
     - Each multiplier of both FIRs reads its tap in the first product cycle
       and a copy held from that cycle in the other three, so every output
       uses each coefficient whole. The LMS and training steps land outside
       the product window, so their timing is unchanged.
     - ``training`` (60 writes aimed at each cycle of a slot, canceller and
       equalizer, I and Q); ``hic_step_tb``; faults
       ``canceller_live_coefficient``, ``equalizer_live_tap``
   * - 35
     - A STATUS read in the cycle in which ``TRAIN_BUSY`` or ``CAL_BUSY`` fell
       returned neither BUSY nor DONE, since the sticky DONE flag was set one
       edge later.
     - moderate
     - ``TRAIN_DONE`` is set from the finishing step at the edge at which
       ``TRAIN_BUSY`` falls, and ``CAL_BUSY`` falls with the registered done
       pulse, at the edge that sets ``CAL_DONE`` and writes the round's delay
       and gain.
     - ``training`` (64 starts with TRAIN_LEN 1 to 4, reads aimed around the
       fall), ``calibration`` (ten aimed runs); faults
       ``training_done_late``, ``calibration_busy_early``
   * - 36
     - ``clk_sel`` returning 1.5 to 4 ns after a change (A to B to A) raised
       both clock-mux enables: each side waited only for the other enable,
       seen through two stages, while it saw ``clk_sel`` through four. The
       core clock then had phases down to 105 ps.
     - serious
     - A token passes between the sides and only its holder raises its
       enable. A side passes it on once its own enable is low, and a side
       that receives it when ``clk_sel`` has already returned passes it back.
       The hand-over adds up to 4 CLK_A and 3 CLK_B edges to a start in mode
       B, so the release after ``rst_n`` is now at most 14.6 ns.
     - ``switch_back`` in modes A and B (``clock_switch`` bench,
       ``make sim-clock-switch``), ``resets``; fault
       ``clock_mux_enable_race``
   * - 37
     - The token mux was reviewed again by working edge sequences through a
       model of it (about 100,000 waveforms, ``clk_sel`` glitches and resets
       at every phase) and random runs of its RTL. No overlap, short phase or
       deadlock was found within the rules. Four statements of the
       specification were wrong: the core sees three edges in reset even
       during a switch, the ready hold lasts 16 cycles of the new clock, a
       ``clk_sel`` change during the core's reset hold starts a hold, and the
       enables are apart from power-up.
     - minor
     - The specification's clocking and reset sections now state the hold as
       16 core cycles of which two to four can fall on the old clock, that a
       change seen during the reset hold starts none, that a reset during a
       switch acts after the clock restarts, that the enables are apart once
       ``rst_n`` has passed both synchronizers, and the release bound with
       ``clk_sel`` steady.
     - ``switch_back``, ``resets``, ``switch``
