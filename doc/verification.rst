Verification
============

The top-level bench ``hic_tb`` (``tb/hic_tb.sv``) drives the block through its
ports alone and checks it against the reference model. It instantiates ``hic``
once as ``dut`` with its default parameters and reads the test cases that
``model/gen_cases.py`` writes into ``tests/cases/<run>/``. Each output sample is
compared bit-exactly with the model's word, each AHB response with the one that
the command expects, and the stream and AHB protocols are checked in every
cycle. The bench writes no files and uses no hierarchical reference into the
design. Two further benches that look inside the block are described below.

Build and run
-------------

The bench is built by Verilator from the project's root, with the RTL files, the
kit's cell models that the RTL instantiates and the SRAM model:

.. code-block:: text

   verilator --binary --timing -Wno-fatal --top-module hic_tb --Mdir build/tb/obj \
       tb/hic_tb.sv tb/models/fakeram_256x64.sv rtl/*.sv \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/<cells used by the RTL>
   build/tb/obj/Vhic_tb +test=workload +period_ns=0.8138

A run passes when its last line is ``BENCH PASS``. Every failed check prints a
line that starts with ``BENCH FAIL`` and gives the cycle, the time, the command
and the values; a run stops after five failures.

Run options
-----------

====================  =========  ==============================================
Plusarg               Default    Meaning
====================  =========  ==============================================
``+test=NAME``        none       case directory ``tests/cases/NAME``
``+mode=a|b``         ``a``      initial ``clk_sel``
``+spacing=S``        ``fixed``  ``fixed``: a sample every 5 cycles in mode A
                                 and 8 in mode B; ``random``: 5 to 8 cycles,
                                 drawn per sample
``+backpressure=N``   0          percentage of cycles with ``rxo_tready`` low
``+obs_lag=K``        0          observation sample offered K cycles after the
                                 RX sample that it is paired with
``+seed=N``           1          seed of the bench's own random sequence
``+period_ns=P``      0.8138     CLK_A period in ns
====================  =========  ==============================================

None of the options changes the expected data: the model is sample-based, and
the bench's timing only has to keep to the rules below.

Clocks and sampling
-------------------

=========  ========  ==================================================
Clock      Period    Notes
=========  ========  ==================================================
CLK_A      P         ``+period_ns``; toggles from 1 ps on
CLK_B      1.0173    toggles from 0.3127 ns on, asynchronous to CLK_A
HCLK       5.0       toggles from 1.1 ns on
SCAN_CLK   none      held at 0; ``scan_mode`` and ``scan_en`` are 0
=========  ========  ==================================================

The streams are timed on the edges of the selected clock, which stands in for
the core clock that the neighbors share. The bench drives its stream inputs
50 ps after an edge and samples every stream port 100 ps after it, so that a
transfer in cycle ``k`` is seen as ``tvalid`` and ``tready`` both high in that
sample and completes at the edge that ends the cycle. Cycle numbers in the
bench's messages and figures count edges of the selected clock. AHB inputs are
driven 200 ps after an HCLK edge and sampled 2.2 ns after it. ``hready`` is
``hreadyout``, since the block is the only slave. Outside the address phase of
a transfer ``hsel`` is low and ``htrans``, ``haddr``, ``hwrite`` and ``hsize``
carry random values, and ``hwdata`` is random outside the data phase of a
write.

``scan_in`` takes a new random word at the drive point of every cycle while
``scan_en`` and ``scan_mode`` are 0, from a sequence of its own so that the
stream and bus timing do not depend on it. The functional-mode constraints
declare the setup paths from ``scan_in`` false, because ``scan_en`` deselects
every scan input. Each run on a netlist therefore also shows that no value of
``scan_in`` reaches the function while ``scan_en`` is 0.

Stimulus
--------

Stream commands
~~~~~~~~~~~~~~~

``STREAM`` offers the next samples of ``rx.hex`` and ``obs.hex``. An RX sample
is offered at most once per spacing, counted from the offer of the one before,
so that the source keeps its rate and catches up after a stall; ``rxi_tvalid``
then stays high with its data until the block takes it. Observation sample
``j`` of a command is paired with RX sample ``j − E`` of the command, where
``E`` is the excess of observation samples in it. The first ``E`` are offered
first, at the spacing, and each paired one ``+obs_lag`` cycles after its RX
sample. RX sample ``i`` is not offered before the command's
observation sample ``i + E − 2`` has been taken, so each observation sample is
in no later than two RX samples after its partner. While no transfer is
offered, ``tdata`` carries random words.

Commands
~~~~~~~~

====================  =========================================================
Command               Bench action
====================  =========================================================
``WRITE``             AHB write; OKAY required; argument 1 or 2 aims a
                      ``CTRL`` write at the switch point of ``SHADOW``
``READ``              AHB read; OKAY and the given data required
``WRITE_ERROR``       AHB write; ERROR required
``READ_ERROR``        AHB read; ERROR required
``SIZE_ERROR``        AHB write of 0 with the given ``hsize``; ERROR required
``STREAM``            feeds samples; argument bit 0 returns at once
``WAIT_STREAM``       waits for a background ``STREAM``
``DRAIN``             waits for every output due, at most 500 cycles
``RESET_CORE``        ``rst_n`` low for 20 ns, starting ``offset + 1`` cycles after
                      the last RX handshake; with argument bit 1 the next
                      ``STREAM`` starts when ``rst_n`` rises
``RESET_BOTH``        as ``RESET_CORE``, with ``hresetn`` low for the same 20 ns
``RESET_AHB``         AHB write, with ``hresetn`` low for 15 ns from ``offset``
                      HCLK cycles after its address phase (0.1 ns after it for
                      an offset of 0); the next access starts in the first HCLK
                      cycle after ``hresetn`` rises
``READ_EITHER``       AHB read after a write that ``hresetn`` ended; OKAY and
                      the old or the written value required
``RESET_WRITE``       AHB write that meets a core reset of 20 ns, made during
                      the reset or waiting in the bridge as ``rst_n`` falls;
                      ERROR required
``OUTPUT_HOLD``       holds ``rxo_tready`` low (argument 1) or releases it (0)
``SWITCH``            ``clk_sel`` change with the streams idle, then 40 cycles of
                      the new clock
``SWITCH_RESET_AHB``  AHB write whose address phase ends just before a
                      ``clk_sel`` change, so that its request waits for the
                      switch, with ``hresetn`` low for 15 ns from the next
                      HCLK edge; after the switch a read of the address must
                      return the old or the written value
``WAIT``              idles the given number of cycles
``POLL``              feeds samples as a background ``STREAM`` and reads
                      STATUS back to back, the first read aimed at a given
                      cycle after the handshake of the first sample, until a
                      read returns the done word
``WRITE_AIMED``       AHB write of a coefficient word during a background
                      ``STREAM``, aimed to take effect at the end of a given
                      cycle of the slot of a sample in a given range
``FIGURES``           ends the measurement window and prints the figures
``END``               drains, checks that every expected word was received and
                      prints ``BENCH PASS`` when no check failed
====================  =========================================================

A register access that is not made during a background ``STREAM`` waits until
20 cycles after the last stream transfer, so that the last slot's LMS step and
the last observation slot have finished, as the model assumes.

``rxo_tready`` is held low from the last RX handshake of a ``STREAM`` that is
followed by a ``SWITCH``, or by a reset with argument bit 0 set. The output of
that sample is therefore offered through the clock switch or the reset. The
hold ends 40 cycles after the switch, or when ``rst_n`` rises.

During a core reset the bench offers the next RX and observation samples with
``tvalid`` high, and withdraws them when ``rst_n`` rises. Outputs not yet taken
when ``rst_n`` falls are dropped, and the next output must be the word that the
command names. While ``rst_n`` is low after ``RESET_CORE`` the bench reads the
ID register, which must end with ERROR. After ``rst_n`` rises it waits 14.6 ns,
the longest release time that the specification allows, before the next
command. With argument bit 1 it goes on at once instead, so that the next
command's samples are offered with ``tvalid`` high before the core leaves
reset and the first slot starts in the first cycle allowed.

When ``hresetn`` falls the bench's AHB master is reset with the slave. It
drives no transfer from that moment and abandons the one in progress without
checking its response. The AHB-Lite protocol specification (its reset section)
requires ``hreadyout`` high during reset, so ``hreadyout`` and ``hresp`` are
checked 10 ps after ``hresetn`` falls, before any HCLK edge, and at the sample
point of every HCLK cycle until it rises. A transfer taken just before the fall
must not hold ``hreadyout`` low.

The first reset holds ``rst_n`` and ``hresetn`` low for 40 ns from 1 ns, and
every clock runs before either rises. The checks start when they fall.

Aimed accesses
~~~~~~~~~~~~~~

``POLL`` and ``WRITE_AIMED`` place an access in a chosen core cycle by the
register-access timing of the specification. An access whose address phase
starts at HCLK edge H raises its request at H + 10 ns. A write takes effect at
the end of the second core cycle after the first core edge that follows the
request, and a read returns the word held in the next cycle. The bench counts
these cycles on the edges of the selected clock and starts the access at the
first HCLK edge that gives the wanted cycle. It skips an edge whose request
lies within 20 ps of a core edge, where the synchronizer may take either. At
full rate in mode A the handshakes of a stream lie on a grid of 5 cycles, which
the bench takes from the stream's own handshakes. Cycle s is the handshake of
the slot's sample.

``WRITE_AIMED`` needs ``CTRL.ADAPT`` at 0, so that only the write changes a
coefficient. It aims at an RX slot for a canceller coefficient and at an
observation slot for an equalizer tap. The interface lets the write apply from
any sample, but each estimate and each equalized sample must use the old or the
new value whole. ``writes.hex`` therefore gives, for each sample k from which
the write may apply (est(n) for n ≥ k, or y(t) for t ≥ k), the outputs of the
write's window, as the first window and then the outputs in which each further
k differs from the one before. Each output of the window removes every k that
it does not match. The write's timing removes the rest: est(n) formed in a slot
that started at least 5 cycles before the address phase, and y(t) of an
observation sample accepted at least 15 cycles before it, use the old value,
and every slot that starts after the write has ended uses the new one. An output
that no remaining k gives fails. The check holds the window to one switch
point rather than to the old or new output one sample at a time, because one
equalized sample reaches up to nine outputs through the interpolator and the
canceller, and because no output may return to the old value after an earlier
one has taken the new. ``model/gen_cases.py`` chooses the aimed range of
samples so that a torn product, which takes one part of the complex product
from each value, gives outputs that no whole application gives.

A ``POLL`` offers its stream's first sample in the cycle that puts the handshake
at the given offset before the first read. Each read must return the busy word
(STATUS with ``TRAIN_BUSY`` or ``CAL_BUSY``) until one returns the done word
(with ``TRAIN_DONE`` or ``CAL_DONE``), both from the model. Over the polls of a
run, the largest offset read busy and the smallest read done must be adjacent
cycles, which shows that one read fell in the cycle in which the busy bit fell.

Both were seen to fail on an RTL whose multipliers read the tap registers in
every product cycle and whose busy bits fell one cycle before the done bits
were set. There the I word of an even canceller tap tore an estimate when it
took effect at the end of s + 2 or s + 3, its Q word at s + 3 or s + 4, and the
reverse held for an odd tap. An equalizer tap's I word tore a sample at s + 1
or s + 2 and its Q word at s + 2 or s + 3. STATUS read 0 seven cycles after the
handshake of observation sample t0 + N + 2 for every N, and five cycles after
that of RX sample n0 + 1015. With the multipliers holding the word of their
first product cycle and each done bit set as its busy bit falls, every aimed
write and poll passes, and the busy bit falls in the seventh cycle after the
training handshake and the sixth after the calibration one.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Failure reported
   * - every ``rxo`` transfer against ``expect.hex``
     - sample index, value received and value expected
   * - no output without an RX sample waiting for it; every expected word received at the end
     - the output's data, or the counts
   * - ``rxo_tvalid`` held, with ``rxo_tdata`` unchanged, until taken
     - output index, old and new data
   * - ``obs_tready``, ``rxi_tready`` and ``rxo_tvalid`` low in every cycle with ``rst_n`` low
     - the three levels
   * - ``obs_tready`` and ``rxi_tready`` low in the first 3 cycles after ``rst_n`` rises
     - the two levels
   * - after a core reset ``obs_tready`` and ``rxi_tready`` first high in the same cycle, which starts at most 14.6 ns after ``rst_n`` rises
     - the two cycles, or the time
   * - ``hreadyout`` high and ``hresp`` OKAY from the fall of ``hresetn`` until it rises
     - the level, and the HCLK edges since the fall
   * - after ``hresetn`` ends a write, the register holds its old or the written value
     - address, value read and the two allowed
   * - ``obs_tready`` and ``rxi_tready`` low in cycles 7 to 16 of the new clock after a ``clk_sel`` change
     - the two levels and the cycle
   * - no stream transfer while ``rst_n`` is low or a sample is offered in reset
     - the cycle
   * - ``rxi_tready`` and ``obs_tready`` each high at most once in any 5 cycles of one clock, except in the first 6 cycles after a ``clk_sel`` change, when the core may still run on the old clock
     - the two cycles
   * - ``obs_tready`` low while the observation leads by 512 samples or more
     - the lead
   * - RX latency at most 5 cycles
     - output index and latency
   * - AHB response as the command expects; ERROR during a core reset
     - address, data, response
   * - ERROR responses in two cycles, the first with ``hreadyout`` low
     - address
   * - reset segment lengths agree with the model, at most 3 outputs dropped
     - next word named and words due
   * - ``scan_out`` is 0 while ``scan_mode`` is 0, with ``scan_in`` random
     - the value
   * - each output in the window of an aimed write is the output of the write applied whole from a sample that the earlier outputs and the write's timing leave
     - output index, the aimed cycle and sample, value received, and the values with the new and the old coefficient
   * - an aimed write takes effect while its stream keeps its 5-cycle grid, and within the samples that ``writes.hex`` covers
     - the write and the cycle, or the two ranges of samples
   * - each STATUS read of a poll returns the busy word until one returns the done word; over a run's polls, a busy read and a done read in adjacent cycles
     - read, core cycle, offset from the aimed handshake, value received and the two words; or the two offsets
   * - watchdog
     - 5,000 cycles without progress, 200 HCLK cycles of ``hready`` or ``hreadyout`` low, a ``DRAIN`` over 500 cycles, or 2 ms of simulated time

The latency of an output is counted from the cycle of its RX handshake to the
first cycle of its ``rxo_tvalid``. It is measured only when every earlier
output had been taken by that handshake and ``rxo_tready`` stayed high since,
so that backpressure and clock switches do not count.

Figures
-------

``FIGURES`` prints the figures of the window from the first ``STREAM`` to that
command. A run without ``FIGURES`` prints them at ``END`` when it uses fixed
spacing and no backpressure.

=============================  =============================================
Figure                         Definition
=============================  =============================================
``cycles_per_sample_a``        mean number of CLK_A cycles between
                               consecutive RX handshakes while CLK_A is
                               selected
``cycles_per_sample_b``        the same while CLK_B is selected, in CLK_B
                               cycles
``rx_latency_cycles``          largest latency measured in the window
``cycles``                     selected-clock cycles of the whole run
=============================  =============================================

An interval between two RX handshakes counts when no other command ran between
them, so that the bench's own pauses for register accesses and drains are left
out. With the fixed spacing the source offers a sample every 5 or 8 cycles, and
a mean above that is the block's.

Runs
----

The review findings are numbered as in the design review.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run (plusargs)
     - Drives
     - Checks, findings
   * - ``+test=workload``
     - mode A, 4,000 samples with tracking and both NCOs, then the canceller
       coefficients read back
     - bit-exact output and coefficients; ``cycles_per_sample_a`` and
       ``rx_latency_cycles``; findings 1, 21, 22
   * - ``+test=mode_b +mode=b``
     - mode B, 3,000 samples with tracking
     - bit-exact; ``cycles_per_sample_b``; findings 1, 21
   * - ``+test=switch``
     - traffic, A to B, traffic, B to A, traffic, one segment; an output held
       through each switch; then each switch again with an AHB write that
       ``hresetn`` ends while its request waits for the new clock
     - bit-exact continuation; ready outputs held low after the change; output
       valid and data held through the switch; the bridge writes the data it
       took, not the bus's later values; findings 8, 21, 23
   * - ``+test=training``
     - reference loaded into capture memory 1, training run with the streams
       held, capture accesses during the run; 64 runs of 1 to 4 samples in
       traffic, STATUS polled with the first read 0 to 15 cycles after the
       handshake of observation sample t0 + N + 2; with ``ADAPT`` at 0, the I
       and Q words of canceller coefficients 0, 1, 8 and 11 and of equalizer
       taps 0 and 5 written in traffic, each aimed at every cycle of a slot
     - ERROR during training, TRAIN_DONE, equalizer taps bit-exact;
       ``TRAIN_BUSY`` or ``TRAIN_DONE`` in every read; every estimate and
       equalized sample uses a written word whole; findings 2, 17, 21, 34, 35
   * - ``+test=calibration``
     - calibration from a delay and gain error, on the square and the cube
       term, and one driven to a clamp; four rounds on a constant basis whose
       lag-0 magnitude sits exactly at each gain threshold or one step past
       it; two rounds that drive the gain into saturation in each direction;
       ten single rounds in traffic, STATUS polled with the first read 0 to 9
       cycles after the handshake of RX sample n0 + 1015, in whose slot the
       last update falls due
     - DELAY, GAIN_I, GAIN_Q, STATUS and CLAMP as the model; ``CAL_BUSY`` or
       ``CAL_DONE`` in every read; findings 4, 12, 15, 35
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - from a random start, ``rst_n`` alone in each cycle of a slot with and
       without ``rxo_tready`` held, ``hresetn`` alone during a transfer,
       both together, tracking enabled at once after each core reset
     - handshakes gated in reset, no transfer in reset, ERROR during a core
       reset, an access in the first HCLK cycle after ``hresetn``, reset
       values, bit-exact after each reset, both streams offered from the rise
       of ``rst_n``; findings 5, 6, 7
   * - ``+test=backpressure +spacing=random +backpressure=30 +seed=3``
     - tracking traffic with random slot spacing of 5 to 8 cycles and 30%
       of cycles with ``rxo_tready`` low
     - bit-exact, so each step is first used by est(n + 3) at any spacing;
       findings 1, 13, 21, 22
   * - ``+test=underrun``
     - the observation stream stops while RX continues
     - UNDERRUN set and cleared, bit-exact output from zero history; finding 20
   * - ``+test=fullscale``
     - full-scale inputs on both streams; after a core reset, with the square
       term passed to the output, samples whose square sums lie at the
       rounding limits and 12 samples at each of the 64 interpolator phases
     - every saturation bit-exact; each bit of the 16-bit saturation tests
       and every interpolator coefficient set reach the output; finding 14
   * - ``+test=late_obs +mode=b +obs_lag=3``
     - each observation sample 3 cycles after its RX sample in mode B, a
       core reset with the observation one sample late, and one with both
       streams offered from the rise of ``rst_n``
     - bit-exact pairing by sample number; findings 16, 20, 22
   * - ``+test=shadow``
     - the register-map sequence (reset values, every RW field, W1 and W1C
       bits, D clamping, other sizes, coefficients, adjacent capture samples,
       unmapped addresses), then ``SHADOW`` written in traffic in both modes,
       training and calibration with ``SHADOW`` at 1
     - read values and responses; each output the cleaned or the RX sample
       as ``SHADOW`` selects; findings 3, 15, 24 to 28

Gate-level runs from random memory contents (findings 5 and 7) and scan shift
are checked outside this bench.

Benches inside the block
------------------------

The sign-off's design check holds ``hic_tb`` to the ports, so two checks that
need the block's internal signals run in benches of their own. Each instantiates
``hic_tb`` and adds a probe by ``bind``. Both are listed as ``[[extra_bench]]``
in ``signoff/hic.toml``, so the sign-off runs them in its coverage and mutant
checks but not in its bench check or at a release.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Bench
     - Runs
     - Checks
   * - ``clock_switch``
     - ``switch``, and ``resets`` and ``switch_back`` in modes A and B
     - every phase of the core clock at least 400 ps, never both clock enables
       high, each enable changing only while its clock is low (findings 6
       and 8); the core clock back on the selected side after each return of
       ``clk_sel``; ``rxi_tready`` and ``obs_tready`` each high at most once
       in any 5 cycles of the core clock
   * - ``hic_step_tb``
     - eleven of the twelve runs of ``hic_tb``, all but ``resets`` in mode B
     - coefficient step timing, below

``clock_switch`` (``tests/clock_switch/clock_switch.sv``) binds its probes to
the kit's ``NAND3x2_ASAP7_75t_SL`` and ``NAND2x2_ASAP7_75t_SL`` cells and keeps
those named ``u_select``, ``u_select_a`` and ``u_select_b`` in the clock mux.
It reads the core clock at the ``NAND3`` output and the enables at the ``B``
pins of the two ``NAND2`` gates, and fails unless it finds exactly one of each.
The cells keep their names in the flattened netlist of a mutant, where the
mux's nets do not. ``make sim-clock-switch`` runs the same bench with the kit's
models of the cells.

In ``switch_back`` the bench forces ``clk_sel`` away from the selected side and
back while the streams are drained and idle, which the integration notes allow
at any spacing. The case holds nine ``WAIT`` commands of 2,000 cycles with 40
samples of traffic after each. Each ``WAIT`` takes one pulse width, from 1.0 to
5.0 ns in steps of 0.5 ns, at 24 points spread over a CLK_B period. Mode A
gives A to B to A and mode B gives B to A to B, 216 returns each. The neighbors
take up the streams 30 ns after a ``clk_sel`` change, so from 30 ns after each
return the next eight cycles of the selected clock must each reach the core
clock, with only that side's enable high. Each return prints one line with its
order, width, phases and result.

``hic_tb`` counts its cycles on the clock that ``clk_sel`` selects. A pulse can
stop the core clock for an edge of that clock or move it to the other clock
without the core's synchronizer seeing the pulse at all. A 1.0 ns pulse in
mode B can fall between two rising edges of CLK_B and still be taken by the
mux on a falling edge, which stops the core clock for one CLK_B cycle, and a
ready raised in the core cycle before is then sampled high in two cycles of
the bench. While a return is in progress, ``clock_switch`` therefore marks
each cycle of ``hic_tb`` in which the core clock did not follow the counted
clock (the counted side's enable low or the other side's enable high), and
``hic_tb`` compares no two readies across a marked cycle. ``clock_switch``
checks the ready spacing itself on the edges of the core clock, in every run.

``hic_step_tb`` (``tb/hic_step_check.sv``) binds a checker into
``hic_canceller``. The checker keeps its own copy of the coefficient bank,
stepped by the formula of the specification's LMS section from the residual
register, the regressor and the coefficient at the step's issue. The step from
the residual registered in cycle ``r`` must be held in its tap's register in
cycle ``r + 4`` (``s + 7`` of the slot table), and in every later cycle that
issues canceller products each multiplier must read its tap's word as the copy
held it in the first product cycle of the slot. A host write to a tap replaces
the copy and drops a step in flight to that tap, and a write inside a slot's
product cycles is read from the next slot on. In a netlist or in a mutant's
flattened design ``hic_canceller`` is not instantiated, so the bind adds nothing
there. The patch
``tests/faults/late_step.patch`` delays every step write by one cycle and is
planted by the sign-off's fault check (``[[fault]]`` in ``signoff/hic.toml``).
With it every run of ``hic_tb`` loses bit-exactness, and every run of
``hic_step_tb`` reports the first tap whose step is late (``tap 6 holds
000000000000, expected ...`` in ``workload``). A step write delayed only in the
six low bits of each part, which the multipliers do not read, leaves every run
of ``hic_tb`` bit-exact and fails every run of ``hic_step_tb``.

Coverage and mutants
--------------------

The sign-off's coverage and mutant checks use the twelve runs of ``hic_tb`` on
the RTL, together with the two benches inside the block. In the CI run of commit
0f8ff8e (``make ci`` in a clean clone, 3 threads), ``signoff run
signoff/hic.toml --only lock,design,bench,coverage,mutants`` passed every run,
reached all 1,545 lines and 710 branches, and caught 29 of the 30 mutants drawn
over all modules and all 20 drawn in control logic. ``hic_tb`` alone catches 28
of the 30 (93.3%) and all 20, which is what binds at a release. The interpolator
phases and rounding limits in ``fullscale``, the threshold and saturation rounds
in ``calibration``, the AHB write ended by ``hresetn`` during a switch, the
first ready after a core reset and the AHB levels during ``hresetn`` were added
for these checks.

The two mutants that only the benches inside the block catch are the CLK_A
enable rising without seeing the CLK_B enable low (caught by ``clock_switch`` in
``switch`` as both enables high and a low phase of 35 ps) and the AHB reset
synchronizer held released (caught by ``clock_switch`` in ``resets`` in mode B,
where a later register write ends with ERROR and the read after it returns the
old value). The first shows only on the internal core clock. Without cell
delays the core sees a few extra edges while it holds, and the ready outputs
return 20 CLK_A cycles after ``clk_sel`` changes instead of 23, a time that the
specification does not fix.

Run 18's sign-off (``make signoff SIGNOFF_FLAGS=--record`` at commit f17d582)
drew the same count with other changes: ``hic_tb`` caught 28 of the 30 and all 20
in control logic, and the one mutant that only a bench inside the block catches
inverts ``enable_b`` in the clock mux's token logic (``token_b``), caught by
``clock_switch`` in ``switch_back``. The release run at commit d922301 counts
``hic_tb`` alone and lists that mutant as a survivor (28 of 30, 93.3%, against
85%).

One mutant of the draw survives. It makes the core side of the bridge load the
write data from the HCLK side's held register in every cycle instead of only
when it takes a request. No legal AHB sequence shows it. The held register
changes only when the HCLK side launches a request, and a launch needs the
request and the synchronized acknowledge of the previous one low. The core side
holds the acknowledge until the request falls, and every reader of the write
data (register, coefficient and capture writes) acts between the capture and
``core_done``, while the request is still high. The two registers therefore
hold the same value in every cycle in which the write data is used. A core
reset clears the core side at once and lowers the request through the HCLK
side's synchronizer, and the next launch waits for the core side to run again,
so it adds no case. The sign-off's proof does not finish within its time limit,
and the mutant stays a survivor.

Checks of the layout outside the sign-off command
-------------------------------------------------

``make signoff`` runs these after ``signoff run``, all but ``make
sim-clock-switch-sdf``, which runs on its own (``make clock-duty`` joined them
after run 13); each exits non-zero on a miss, and
each was seen to fail on a bad input.

* ``make clock-report`` (``scripts/clock_report.tcl``): on the routed database
  with its OpenRCX parasitics, one session per functional mode at SS, the late
  latency from the clock port to every register and SRAM clock pin (limit
  350 ps), the skew over the rising-edge pins behind the core clock select
  (limit 80 ps), and the difference between func_A and func_B at each of the
  167 stream port registers (limit 25 ps). Seen to fail with limits of 300, 50
  and 2 ps on run 8.
* ``make check-routed`` (``scripts/check_floorplan.tcl`` on the routed
  database): outline and aspect, utilization without fillers, SLVT share
  (limit 32% of cells), macro places, halos, pin sides, scan chains, and from
  the DEF the layer of every routed signal segment (M1 to M7). Seen to fail on
  run 8's DEF with one segment moved to M8.
* ``make sim-scan-shift``: a shift through all 16 chains of the placed
  netlist, with the length and inversion of each. ``make
  sim-scan-shift-routed`` does the same on the routed netlist, whose chains
  carry the hold buffers of the later stages.
* ``make sim-four-state``: Icarus from an unknown start; no control output is
  unknown after each reset.
* ``make sim-clock-switch``: A to B to A under traffic with the kit's model of
  the clock select; the shortest phase of the core clock against 400 ps, and
  the output bit-exact after each switch, and the returns of ``switch_back``.
  Eleven runs: the five of the sign-off's extra bench, and six with random
  slot spacing, 30% backpressure and CLK_B started 0, 1, 25, 51, 76 and
  100.7 ps after CLK_A. Its cell models have no delay, so its shortest phase
  is the ideal half period. With the mux of commit 8cb53fd, whose enables
  each wait only for the other enable, ``switch_back`` fails in mode A with
  both enables high in 91 of the 216 returns (widths of 1.5 to 4.0 ns) and
  phases down to 105 ps. No return in mode B raises both enables.
* ``make clock-duty``: the rise and fall arrivals of the core clock at the
  select output, after the root inverter and at the sinks, in func_A and func_B
  at SS, TT and FF, one corner a session, and from them the shortest high and
  low phase against 400 ps. Seen to fail with a limit of 406.5 ps and with a
  figure that cannot be read, on run 12. Since commit 7e484ee it reads the
  root inverter's output on either transition, and a register on the
  edge's own transition only, so that a register on an inverted clock fails. On
  run 14 it fails with a limit of 401.5 ps (two points, the high phase at TT
  and FF) and passes at 400 ps.
* ``make sim-clock-switch-sdf``: the clock path cut out of the routed
  database (select, tree and sink pins) simulated in Icarus with SDF from
  OpenSTA at each corner, at two phases of CLK_B. The kit's Verilog models
  have specify blocks with every delay 0, and Icarus ignores ``COND`` and
  interconnect delays, so the run uses copies of the models with one
  unconditional path per pin pair (the select's ``NAND`` arcs have no
  condition), and a wire cell for each interconnect delay. Icarus
  takes the late delays without derate. An SDF of zeros passes at 406.9 ps.

The tree stage (``flow/cts.tcl``) also stops the flow when any register, clock
gate or SRAM clock pin below the core clock select sees an odd number of
inverters, since the upper tree carries the clock inverted. Seen to fail on the
tree of commit 7e484ee with one leaf buffer swapped for an inverter (9 of
10,960 clock pins).

Shadow mode
-----------

The run ``shadow`` holds every output to the switch point of ``SHADOW`` that the
interface specification gives. It begins with the register-map sequence of
``registers``, so that ``CTRL`` bit 2 is written and read back like every other
field. Each output is compared with the model's cleaned sample (``expect.hex``)
or the RX sample (``shadow.hex``), as the value of ``SHADOW`` that applies to
its RX handshake selects.

The bench takes the request edge of a ``CTRL`` write as the HCLK edge one cycle
after its address phase ends, which is the edge that ends the first data-phase
cycle. An RX sample whose handshake is in a core cycle that starts after that
edge must take the new value, and every earlier sample must keep the old one,
including the samples still in the output buffer. Only a handshake in a cycle
that starts within 10 ps of the request edge may take either whole value,
because the synchronizer may then take the request at either core edge. The
first access after a reset may raise its request one HCLK cycle later, so the
bench stops on a case that changes ``SHADOW`` in that access.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - ``SHADOW`` writes of the run
     - Required outcome
   * - set, then a core reset
     - ``CTRL`` reads 0 after the reset
   * - three that meet a core reset: one made during the reset, and two
       waiting in the bridge as ``rst_n`` falls, in the middle of the first
       data-phase cycle and 1 ns after the request edge; canceller tap 0 is
       at unity, so that the cleaned and the RX samples differ
     - ERROR, then ``CTRL`` reads 0 and every output is cleaned
   * - six in mode A and four in mode B at fixed spacing without
       backpressure, aimed in turn so that an RX handshake falls in the first
       core cycle after the request edge or in the cycle in which the edge
       falls
     - the switch point above; each mode reaches both cycles
   * - three in mode A and three in mode B under 30% random backpressure
     - the switch point above
   * - two with ``rxo_tready`` held low from 40 cycles before the write until
       after the read of ``CTRL``, so that the output buffer is full and the
       RX stream stalled
     - two outputs waiting as the write applies, both taken with the old
       value
   * - four that ``hresetn`` ends, 0.1 ns after the address phase starts and
       0.1 ns after each of the next three HCLK edges
     - the next read of ``CTRL`` returns the old or the written value, and
       the outputs agree with it
   * - none, but ``hresetn`` alone during a ``TRAIN_LEN`` write in traffic
       while ``SHADOW`` is 1
     - ``SHADOW`` reads 1 and the RX samples leave unchanged
   * - none, while training and calibrating with ``SHADOW`` at 1 and across
       the switch to mode B
     - RX samples at the output; coefficients, delay, gain and capture words
       as the model

The interface fixes neither whether nor when a write that ``hresetn`` ends takes
effect, so its outputs are held to bounds. From its request edge to the next
read of ``CTRL`` each output may take either value, and may change to the new
value once. If the read returns the old value, no output may have taken the new
one. If it returns the new value, no sample whose handshake precedes the request
edge may take it, and every sample accepted after the read must. A write whose address phase
``hresetn`` cut short must have no effect.

At its end the run fails unless, in each mode in which ``SHADOW`` was written in
traffic, an RX handshake fell in the last core cycle before a request edge and
one in the first cycle after it, and unless some output waited in the buffer
while ``SHADOW`` changed and left with the old value. The counts of the run:

=======================================================  ======  ======
Count                                                    Mode A  Mode B
=======================================================  ======  ======
``SHADOW`` writes in traffic                             11      7
RX handshakes in the cycle of the request edge           3       3
RX handshakes in the first cycle after the request edge  3       2
=======================================================  ======  ======

Twelve outputs waited in the buffer while ``SHADOW`` changed, both held writes
found two outputs waiting, and no handshake fell within 10 ps of a request edge,
so the allowance for either value there is not exercised. Of the four writes
that ``hresetn`` ended, the one cut in its address phase and the one cut just
after it had no effect and the two later ones took effect, with 35 outputs taken
while either value could hold.

``model/test_model.py`` runs one session of tracking, training and two
calibration rounds with ``SHADOW`` at 0 and at 1 and requires the same
coefficients, delay, gain and capture memories, and checks that the output
equals the RX input while ``SHADOW`` is 1. Ten faults planted in the RTL fail
the bench (``[[fault]]`` in ``signoff/hic.toml``). The inverted select fails
every run, and each of the others fails the run ``shadow`` alone:

==================================  =============================================
Fault (``tests/faults/``)           First failure
==================================  =============================================
``shadow_select_inverted``          the first output in which the cleaned and
                                    the RX sample differ
``shadow_wrong_bit``                ``CTRL`` reads 1 after a write of 5
``shadow_read_zero``                ``CTRL`` reads 3 after a write of 0xFFFFFCFF
``shadow_half_select``              an RX sample leaves with a cleaned I half
``shadow_late_cycle``               the first sample after an aimed write that
                                    sets ``SHADOW`` leaves cleaned
``shadow_early_cycle``              the sample in the cycle of the request edge
                                    of an aimed write takes the new value
``shadow_late_sample``              as ``shadow_late_cycle``
``shadow_buffer_select``            as ``shadow_early_cycle``: a sample already
                                    in the buffer changes with ``SHADOW``
``shadow_bus_reset``                RX samples leave cleaned while ``hresetn``
                                    is low, at the first ``CTRL`` write that it
                                    ends
``shadow_request_after_reset``      ``CTRL`` reads 5 after a write that waited in
                                    the bridge through a core reset
==================================  =============================================

The register run ``registers`` has a case in ``tests/cases`` but is not
among the twelve runs, since ``shadow`` begins with the same sequence.

The clock-spacing check (``scripts/clock_spacing.py``) lists the four planted
wires of a small database built from the kit's LEFs and none of its allowed
ones (``make clock-spacing-test``, in CI).

Planted faults
--------------

``signoff/hic.toml`` plants 16 faults, each of which must fail a check that
passes on the unchanged design: the late coefficient step, the ten shadow
faults above, and one for each of the mends of design review cases 34 to 36.
``canceller_live_coefficient`` and ``equalizer_live_tap`` read the tap live in
all four product cycles and fail ``training`` on an aimed coefficient write.
``training_done_late`` and ``calibration_busy_early`` restore the cycle in
which STATUS shows neither BUSY nor DONE and fail ``training`` and
``calibration`` on an aimed STATUS read. ``clock_mux_enable_race`` restores the
enables that each wait only for the other enable, and ``make
sim-clock-switch`` then reports both enables high in the ``switch_back`` run of
mode A. ``signoff run signoff/hic.toml --only faults -j 3`` at commit 1dda775
caught all 16.
