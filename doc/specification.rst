Almaty-HIC transmit-harmonic canceller
======================================

The block removes the second or third harmonic of the LTE uplink from the NR
downlink samples of a dual-connectivity handset transceiver. The feedback
receiver's capture of the PA output is equalized, stored in a history memory,
aligned to the receive samples, raised to its square and cube, shifted to the
receive carrier and filtered by an adaptive canceller. The canceller's estimate
is subtracted from each RX sample. One shared LMS engine adapts both FIRs, and a
calibration loop retunes the alignment.

The block is one flat level, ``hic``, implemented in ASAP7 with six
``fakeram_256x64`` macros. It runs from CLK_A at 1,228.8 MHz (mode A) or CLK_B
at 983.04 MHz (mode B), selected by the block's own glitch-free clock mux, and
is tested through 16 scan chains in scan shift. Ports and registers are
specified in the interface specification.

Number formats
--------------

Samples are complex, with 16-bit two's complement I and Q (Q1.15). In a 32-bit
stream word I is in bits 15:0 and Q in bits 31:16. All arithmetic below is on
exact integers. Every result is then narrowed by one of three operations.

``rnd(p, s)``
   Round half up and shift right: ``(p + 2**(s-1)) >> s`` with an arithmetic
   (floor) shift, and ``p`` unchanged for ``s = 0``.

``sat16(v)``, ``sat18(v)``, ``sat24(v)``
   Clamp to the range of a signed 16, 18 or 24-bit integer. Complex values are
   clamped per component.

``coef(w)``
   The 18-bit multiplier operand of a 24-bit coefficient: ``w >> 6`` (floor).

Coefficients of both FIRs are stored as 24-bit complex values in Q2.22, so that
small LMS steps accumulate, and multiply as 18-bit Q2.16 values. The unit
coefficient is ``0x400000`` stored and 65,536 as an operand. A complex product
``a·b`` is ``(ar·br − ai·bi) + j(ar·bi + ai·br)`` and ``conj(b)`` negates the Q
part.

Every multiplier in the datapath is a 16 x 18 signed multiplier pipelined in
three stages, and every accumulator is 40 bits wide. Accumulations never wrap
for any input, so the order in which the hardware adds products does not change
a result.

Each FIR multiplier forms the four partial products of its tap in four
consecutive cycles. It reads the tap's coefficient in the first of them and a
copy held from that cycle in the other three, so every output of both FIRs uses
each coefficient whole, with its value before a write or after it.

Sample numbering
----------------

Each stream numbers its samples from 0 after a core reset: ``n`` for the RX
stream and ``t`` for the observation stream. Observation sample ``t`` is
equalized and stored under its own number. RX sample ``n`` is paired with the
stored observation samples around ``n − D``, where ``D`` is the coarse delay.
The pairing therefore depends only on the numbers, not on when either stream
delivers a sample. Any quantity of a sample with a negative number is zero.

Parameters
~~~~~~~~~~

========================  ==============  ====================================
Name                      Value           Meaning
========================  ==============  ====================================
``CANCEL_TAPS`` (T)       6 (6 to 12)     canceller taps per basis term
``D_MIN``                 16              smallest coarse delay
``D_MAX``                 1500            largest coarse delay
``LEAD_MAX``              512             largest observation lead, samples
History depth             2,048 samples   four 256 x 64 macros
Calibration period        1,024 samples   one round of calibration
Calibration capture       512 samples     per capture memory and round
Training length           1 to 512        samples per training run
========================  ==============  ====================================

Observation equalizer
---------------------

The equalizer is an 8-tap complex FIR that flattens the feedback receiver's own
response. For observation sample ``x(t)``:

.. code-block:: text

   y(t) = sat16(rnd(sum[k=0..7] coef(h[k]) · x(t − k), 16))

The taps ``h[k]`` reset to the unit coefficient at ``k = 0`` and to zero
elsewhere, so an untrained equalizer passes its input unchanged. The equalizer
adapts only during a training run.

Training
~~~~~~~~

Software writes a reference sequence of ``N`` samples (``TRAIN_LEN``) into
capture memory 1 and sets ``TRAIN_START``. ``TRAIN_BUSY`` is set, and
``TRAIN_LEN`` is taken, when the start bit reaches the core. The run begins
with the first observation sample accepted after that (``t0``).
For ``i = 0 .. N−1``:

.. code-block:: text

   e(i) = sat16(ref(i) − y(t0 + i))
   k    = i mod 8
   h[k] = sat24(h[k] + rnd(e(i) · conj(x(t0 + i − k)), MU_EQ))

The step from error ``i`` is first used by ``y(t0 + i + 4)``: output ``y(t)``
uses every step from errors ``i ≤ t − t0 − 4``. This holds for any spacing of
observation samples, because the step is written into the tap bank in the
observation slot of sample ``t0 + i + 3``, after that slot's products. The run
ends when the step of error ``N − 1`` has been written (``TRAIN_BUSY`` falls and
``TRAIN_DONE`` is set in the same cycle), which needs observation sample
``t0 + N + 2``. The RX stream must run as well, since the observation stream
leads it by at most 512 samples. During a training run the canceller takes no
steps.

History
-------

Equalized samples are stored in four ``fakeram_256x64`` banks, two samples to a
64-bit word. Sample ``j`` is held in bank ``(j >> 1) mod 4`` at word address
``(j >> 3) mod 256``, in bits 31:0 when ``j`` is even and 63:32 when it is odd.
Four consecutive samples therefore always lie in different words of two or
three banks and are read in one cycle.

A word is written once both of its samples are equalized. Let ``W`` be the
number of samples written since the core reset (always even). A read of sample
``j`` returns zero when ``j < 0`` or ``j ≥ W``. In the second case the sticky
``UNDERRUN`` flag is set. The first case covers every read after a reset, so
stale or random memory contents never reach the basis.

The observation stream may lead the RX stream by at most ``LEAD_MAX`` samples:
``obs_tready`` stays low while ``t_count − n_count ≥ 512``, where the counts are
the samples accepted on each stream. With ``D ≤ D_MAX`` no sample is
overwritten before its last read.

Aligner
-------

RX sample ``n`` is aligned with the history through a coarse delay ``D``, a
fraction ``f`` in 1/64 of a sample and a complex gain ``g`` (18-bit Q2.16). The
interpolator is a 4-tap Lagrange cubic, with nodes at delays ``D − 1``, ``D``,
``D + 1`` and ``D + 2``. Its coefficients for fraction ``f`` are held in a
64-entry ROM:

.. code-block:: text

   N0(f) = −f (f − 64) (f − 128)
   N1(f) = 3 (f + 64) (f − 64) (f − 128)
   N2(f) = −3 (f + 64) f (f − 128)
   N3(f) = (f + 64) f (f − 64)
   c[i](f) = floor((Ni(f) + 12) / 24)

``c[1](0)`` is 65,536 and the other three coefficients at ``f = 0`` are zero.
With ``v[i] = H(n − D + 1 − i)``, the stored sample or zero as above:

.. code-block:: text

   a(n) = sat16(rnd(sum[i=0..3] c[i](f) · v[i], 16))      per component
   z(n) = sat16(rnd(g · a(n), 16))                          complex

The aligner takes ``D``, ``f`` and ``g`` together when it reads the history for
a sample and carries ``f`` and ``g`` along with that sample. A change of the
three registers therefore applies to whole samples.

Basis generator
---------------

The basis terms are the non-conjugate square and cube of ``z``, each rotated to
the receive carrier by its own table NCO:

.. code-block:: text

   q(n)  = sat16(rnd(z(n) · z(n), 15))
   c(n)  = sat16(rnd(q(n) · z(n), 15))
   b2(n) = sat16(rnd(q(n) · rot(θ2(n)), 15))
   b3(n) = sat16(rnd(c(n) · rot(θ3(n)), 15))

Each NCO has a 32-bit phase accumulator that is cleared by a core reset and
advances by its frequency word (``NCO2_FREQ``, ``NCO3_FREQ``) once per slot.
Basis sample ``n`` takes the accumulator's value in slot ``n − 3``, so that
``θ(n) = (n − 3) · F mod 2**32`` while the frequency word is constant.

``rot(θ) = C(p) + j·S(p)`` with ``p = θ >> 22``, the top 10 bits of the phase.
The sine comes from a quarter-wave table of 256 16-bit entries:

.. code-block:: text

   T[r] = floor(32767 · sin(2π (r + 0.5) / 1024) + 0.5),   r = 0 .. 255

   S(p) = T[r]         quadrant 0    (p >> 8 = 0, r = p mod 256)
          T[255 − r]   quadrant 1
          −T[r]        quadrant 2
          −T[255 − r]  quadrant 3
   C(p) = S((p + 256) mod 1024)

Both ROM tables are written by ``model/tables.py`` into the RTL.

Canceller
---------

The canceller is an adaptive complex FIR with ``T`` taps on each basis term.
Its coefficients ``w2[k]`` and ``w3[k]`` reset to zero. The estimate for RX
sample ``n`` and the residual, which is the cleaned output sample, are:

.. code-block:: text

   est(n) = rnd(sum[k=0..T−1] coef(w2[k]) · b2(n − k) + coef(w3[k]) · b3(n − k), 16)
   e(n)   = sat16(r(n) − est(n))

``est(n)`` is not narrowed before the subtraction. The estimate for sample
``n`` is computed in the slot of sample ``n − 2`` with the coefficients that
hold every step from residuals up to ``n − 3``. The estimates for samples 0 and
1 after a core reset are zero, since no slot computes them.

``CTRL.SHADOW`` at 1 sends ``r(n)`` to the RX output in place of ``e(n)``. The
select sits between the residual register and the output buffer, in cycle
``s + 3``, where the RX port register still holds ``r(n)`` because the next RX
sample is accepted no earlier than ``s + 5``. The residual register, the LMS engine's
input and the calibration capture are not affected. The select adds one path,
from the RX port register through an ``AO22x1`` to the output buffer's head and
spare registers near the east edge, which has the whole cycle less the
registers' own delays, like every register-to-register path of the core.

LMS engine
~~~~~~~~~~

One engine makes one step per residual, on the coefficients in turn. With
``c = n mod 2T``, the step updates ``w2[c]`` when ``c < T`` and ``w3[c − T]``
otherwise, with regressor ``u`` the basis sample that the tap multiplied to form
``est(n)``:

.. code-block:: text

   u = b2(n − c)          (c < T)
       b3(n − c + T)      (c ≥ T)
   w = sat24(w + rnd(e(n) · conj(u), MU_CANCEL))

Steps are taken only while ``CTRL.ADAPT`` is 1 and no training run is busy. The
same engine makes the equalizer's training steps.

Calibration
-----------

Once the canceller has converged, its residual no longer correlates with the
basis at any tap lag and carries no delay information. Calibration therefore
works on the RX sample ahead of the subtraction (the residual of an empty
canceller) and runs while the canceller keeps adapting.

``CAL_START`` starts ``R`` rounds (``CAL_ROUNDS``). ``CAL_BUSY`` is set, and
``CAL_ROUNDS`` and ``CAL_TERM`` are taken, when the start bit reaches the core.
``CAL_STEP`` is read at each round's update. Round ``k`` of a run that
starts at RX sample ``n0`` (the first slot after the start bit has reached the
core) captures ``Rk[i] = r(n)`` into capture memory 0 and ``Bk[i] = bm(n)`` into
capture memory 1 for ``n = n0 + 1024k + i``, ``i = 0 .. 511``, where ``bm`` is
the square term when ``CTRL.CAL_TERM`` is 0 and the cube term when it is 1. The
correlator then computes, with 42-bit accumulators:

.. code-block:: text

   C(l) = sum[i=1..510] R[i] · conj(B[i + l])        l = −1, 0, +1
   E    = sum[i=1..510] B[i] · conj(B[i])             (real)
   M(x) = max(|xr|, |xi|) + (min(|xr|, |xi|) >> 1)

The delay ``τ = 64·D + f`` and the gain move by one decision each round, with
``s = CAL_STEP``:

==============================================  =================================
Condition                                       Update
==============================================  =================================
``M(C(−1)) > M(C(+1)) + (M(C(0)) >> 3)``        ``τ = τ + s``
``M(C(+1)) > M(C(−1)) + (M(C(0)) >> 3)``        ``τ = τ − s``
``M(C(0)) > E + (E >> 2)``                      ``g = sat18(g + (g >> 5))``
``M(C(0)) < E − (E >> 2)``                      ``g = sat18(g − (g >> 5))``
==============================================  =================================

A peak at lag −1 means that the RX harmonic lags the basis, so the delay grows.
``τ`` is clamped to ``64·D_MIN`` below and ``64·D_MAX + 63`` above, which holds
the fraction at its end, and a clamp sets the sticky ``CLAMP`` flag. The new
``D``, ``f`` and ``g`` apply from RX sample ``n0 + 1024(k + 1)`` on, which the
correlator reaches in time at any slot spacing. After the last round
``CAL_BUSY`` falls and ``CAL_DONE`` is set in the cycle in which that round's
``D``, ``f`` and ``g`` are written.

Sample slot and pipeline
------------------------

The core works in slots. A slot starts in the cycle in which an RX sample is
accepted (cycle ``s``), and slots start at least 5 cycles apart. ``rxi_tready``
is a register output that is high only in a cycle in which a slot can start, so
every RX handshake starts its own slot and no accepted sample waits. A slot can
start when the previous one started at least 5 cycles before, the RX output
buffer has room for the sample, and the core is neither in reset nor holding
for a clock switch.

Cycle numbers name the cycle in which a register holds a value. Relative to the
slot of RX sample ``n``:

=========  =========================================================
Cycle      Event
=========  =========================================================
s          RX handshake
s + 1      RX sample in the west port register; slot pulse;
           history read issued for basis sample n + 8
s + 2      e(n) in the crossing register; e(n) and its regressor in
           the input stage of the LMS engine's multipliers; canceller
           products for est(n + 2) issued in cycles s + 2 to s + 5
s + 3      e(n) in the residual register and pushed into the RX
           output buffer
s + 4      e(n) in the east port register, ``rxo_tvalid`` high
s + 7      step from e(n) held in the coefficient register
=========  =========================================================

The RX latency is therefore 4 cycles from the input handshake to
``rxo_tvalid``, against a limit of 5. Every product issued in cycle ``s + 7`` or
later uses the step, 4 cycles after the residual, against a limit of 7. Since
the next slot starts at ``s + 5`` or later and issues its first product two
cycles after it starts, the rule in samples (step ``n`` first used by
``est(n + 3)``) holds at any slot spacing and in both modes.

The observation path runs in its own slots, which start when an observation
sample is accepted, also at least 5 cycles apart. Its sample is equalized and
written to the history within 15 cycles. Basis sample ``n + 8`` is read in the
slot of RX sample ``n`` and reaches the canceller's delay line in the slot of
``n + 6``. The units between, each at a fixed cycle offset from its slot's
start, hand their result to the next one in the following slot. Basis samples
0 to 7 after a core reset have no history read, and they are zero.

Minimum coarse delay
~~~~~~~~~~~~~~~~~~~~

The read in slot ``n`` fetches samples up to ``n + 9 − D``, and the word that
holds it is complete once sample ``n + 10 − D`` is equalized. When each
observation sample ``t`` is accepted no later than RX sample ``t``, that word is
in the history three slots after RX sample ``n + 10 − D``, so ``D ≥ 14``
suffices. ``D_MIN`` is 16, which leaves two slots of margin. A write of a
smaller ``D`` to the ``DELAY`` register is clamped to ``D_MIN`` and sets
``CLAMP``, as is a write above ``D_MAX``.

Throughput
~~~~~~~~~~

In mode A the neighbors deliver a sample every 5 cycles (245.76 MS/s) and every
slot is used. In mode B they deliver one every 8 cycles (122.88 MS/s) and the
block idles for 3 cycles of each 8. The datapath is the same in both modes.

Clocking
--------

The core clock is selected by three ``NAND2x2`` gates and a ``NAND3x2`` gate.
Each ``NAND2`` gates one clock with its enable (CLK_A with ``en_a``, CLK_B with
``en_b``, SCAN_CLK with ``scan_mode``) and the ``NAND3`` joins them. Each enable
comes from a negative-edge flop in its own clock domain. A token passes between
the two sides, each side sees the other's token flop through a two-stage
synchronizer on its own clock's falling edges, and only the side that holds the
token may raise its enable. A side passes the token on only after its own enable
has fallen. Once ``rst_n`` has passed both synchronizers after power-up, the
enables are therefore never high together, whatever ``clk_sel`` does, and they
change only while their clock is low, so the select's output never has a phase
shorter than that of its input clocks. Both enables are forced low while
``scan_mode`` is 1. The HCLK tree has its own ``AO22x2`` test select between
HCLK and SCAN_CLK.

Each clock edge passes two inverting stages in the select, so a rising edge
takes the slow transition of one stage and the fast transition of the other,
and a falling edge the reverse. The select therefore adds little to the
difference between the rise and fall delays of the clock, which would
otherwise shorten one phase of the core clock. Each clock also has a gate of
its own, so its delay does not depend on the level of the other clock. The
clock enters each ``NAND2`` at its ``A`` input and the enable at ``B``. At
``A`` the rise and fall delays differ by about 2 ps more, which centres the
two phases at the registers.

A change of ``clk_sel`` is seen by the running side through four falling-edge
stages. Its enable falls, and one edge later it passes the token. The other
side's enable rises once the token has passed its synchronizer, if ``clk_sel``
still selects that side, and otherwise the token goes back at once. The token is
with side A after a reset. The core logic is not reset and keeps its state while
the clock is stopped. From the moment the core sees ``clk_sel`` change (through
a two-stage synchronizer on the core clock) the block holds ``obs_tready`` and
``rxi_tready`` low for 16 core cycles, accepts no new stream sample and the
bridge waits. Two to four of those cycles can fall before the old clock stops,
so the readies first rise in cycle 14 or 15 of the new clock. A change that the
core sees while its reset is held starts no hold, and neither does a pulse of
``clk_sel`` that its synchronizer misses, though the mux can still drop one
clock cycle for it. The neighbors therefore hold the streams around every change
of ``clk_sel``. A sample already accepted completes its slot and is offered at
``s + 4``. An output sample already offered stays on ``rxo_tdata`` with
``rxo_tvalid`` high until it is taken. Both clocks must run whenever ``rst_n``
changes or ``clk_sel`` changes.

Register access in the core
---------------------------

The HCLK side of the bridge raises its request at the HCLK edge that ends the
first data-phase cycle of a transfer, and the core side takes it through a
two-stage synchronizer. A register write therefore takes effect three core
cycles after the first core clock edge that follows that HCLK edge. The first
transfer after ``hresetn`` or ``rst_n`` may raise its request one HCLK cycle
later, once the core side has returned to idle. The bridge takes a request into
the core in the cycle after its synchronizer sees it, and holds the address, the write flag and the write data there until
the access ends. A register or coefficient access lasts two core cycles: a
write takes effect at the end of the first, and the read word is taken at the
end of the second. The coefficient files decode the held address into a
register in the first cycle, and the register word is registered in the same
cycle, so that each read path starts at a register and spans one cycle. A
coefficient read returns the value held one cycle after the access started;
during adaptation that is the value before or after a step, as the interface
specification allows. Capture memory accesses end when the capture unit
answers.

Resets
------

``rst_n`` resets the core domain and the clock mux. ``hresetn`` resets the AHB
slave and the HCLK side of the bridge. Both assert asynchronously and are
released through synchronizers.

``rst_n`` low clears the core reset synchronizer at once. Its output forces
``obs_tready``, ``rxi_tready`` and ``rxo_tvalid`` to 0 through gates at the
ports and holds every clock gate open. ``rst_n`` also passes a three-stage
synchronizer on the falling edges of each clock, after which that clock's enable
falls. Unless a clock switch is under way, the core clock therefore runs for at
least three edges in reset, in which every synchronous reset acts, and then
stops. After ``rst_n`` rises the selected side's enable rises through the same
synchronizers, and the core reset is released two core cycles after that and
held for 4 more. A reset during a clock switch can see no core clock edge, and
every synchronous reset then acts in those 6 cycles after the clock restarts.

A core reset clears the sample counters, delay lines, history fill count,
phase accumulators, training and calibration, the sticky flags and every
register of the register map. It does not clear the memories. A calibration cut
by a core reset leaves the capture words of its last slots with old or new
samples. An AHB access to
the core during a core reset, including one already waiting in the bridge,
ends with an ERROR response, or OKAY if the core completed the access before
the reset (up to three HCLK cycles after ``rst_n`` falls). A write answered
ERROR may have taken effect before the reset, and a capture memory keeps it.

``hresetn`` ends any AHB transfer in progress without a response. A write that
had reached the bridge may or may not take effect. The HCLK side starts its
next transfer only once the core side has returned to idle, so the first access
after ``hresetn`` is handled normally. The core and its streams run on
throughout.

=================  ======================================  ==================
Reset              Minimum low time                        Derived from
=================  ======================================  ==================
``rst_n``          20 ns (4 HCLK cycles)                   the HCLK-side
                                                           synchronizer that
                                                           ends a waiting
                                                           transfer; covers
                                                           3 falling edges of
                                                           CLK_B (3.1 ns)
``hresetn``        15 ns (3 HCLK cycles)                   the slave's
                                                           two-stage release
=================  ======================================  ==================

After ``rst_n`` rises, the core accepts stream transfers and AHB accesses once
its reset is released, at most 14.6 ns later with ``clk_sel`` steady. In mode B
the token's hand-over takes up to 4 falling edges of CLK_A and 3 of CLK_B (6.3
ns), and the first ready cycle begins 6.5 core cycles after the enable rises,
12.9 ns in all. The rest of the bound covers the core clock's insertion delay.

Scan
----

In scan shift every core flop is clocked by SCAN_CLK through the core select,
and the HCLK-domain flops through the HCLK test select. About 10,000 flops form
15 core chains whose lengths differ by at most one cell, and one HCLK chain. Chains are stitched by
placement after flops are swapped to ``SDFHx1``, whose only output is ``QN``,
so each chain inverts between scan cells. ``scan_out[i]`` is the last cell of
chain ``i`` ANDed with ``scan_mode``. Reset synchronizers, the clock-mux flops and
the crossing synchronizers are not scanned. The reset synchronizers'
outputs are forced inactive while ``scan_mode`` is 1. Clock gates are
``ICGx1`` cells with their test pin on ``scan_en``. Each gate's enable is ORed
with the core reset, so gated registers are reset too. The RTL wrapper names
the RVT cell; the ECO stage of the flow swaps each gate to its SLVT twin, of
the same footprint, since the gated branches carry the longest insertion
delay.

Floorplan
---------

The outline was sized from the synthesized cell area and is fixed since RTL
freeze. At freeze, the logic area after scan swap is 11,970 um², and an
allowance of 3% for repair buffers and the scan output gates, the taps and the
six macros (4,213 um²) at 54% utilization give a core of 192.402 x 160.38 um
(3,563 sites by 594 rows, aspect 1.20) in a die of 196.722 x 164.70 um. The
Makefile holds this outline (``CORE_WIDTH``, ``CORE_HEIGHT``). Data flows from
west to east.

=====================  ==========================================================
Region                 Contents
=====================  ==========================================================
West edge              ``obs_*`` (upper half) and ``rxi_*`` (lower half) pins
West-centre            history banks H0 and H1 stacked at x = 30 um in MY (pins
                       east), H2 and H3 stacked in R0 (pins west), with a 20 um
                       channel between the columns for the write and read
                       registers and the macros' hold buffers; the two banks of
                       a stack stand 2.16 um apart, a gap without rows that
                       gives the router room beside the lower bank's top pins
Centre                 interpolator, gain, basis generator, NCOs, LMS engine
East                   canceller MACs, adder trees, subtraction, ``rxo_*`` pins
                       in the middle of the east edge
South-east             capture memories C0 (MY) and C1 (R0, flush with the east
                       edge), both flush with the south edge, pins facing a
                       20 um channel with the correlator
South, middle          AHB and scan pins, slave, bridge and registers
North, middle          ``clk_a``, ``clk_b`` and ``clk_sel`` pins, the clock
                       select and the root of the tree
=====================  ==========================================================

Macros are flush with the core edge or at least 14 um from it, so that the rows
beside them get taps. Each macro has a 2 um halo, and the channels carry soft
blockages. Taps are placed every 25 um.

Power grid
~~~~~~~~~~

Rails run on M1 and M2 along the rows. Straps run on M5 (0.12 um every 5.4 um)
and M6 (0.288 um every 5.4 um), and a mesh on M8 and M9 (1.6 um every 21.6 um)
carries the block's supply pins. pdngen builds no via stack from M6 to M8, so M7
has a 0.544 um strap under each M9 strap, which takes about 5% of its signal
tracks. Over each macro, M5 straps every 2.16 um join the macro's M4 supply bars
to the M6 straps. Signals route on M2 to M7.

Clock tree
~~~~~~~~~~

One tree, rooted at the select's ``NAND3`` in the middle of the north edge,
reaches every flop and the six macro clock pins. A strong driver is fixed beside
the select, the clock buffers are SLVT, and clock wires are estimated on M5.
The macro clock pins are disconnected before the tree is built and each hung on
a leaf of its own afterwards, since one macro clock pin loads as much as about
25 flops. The budget is 40 ps from the port to the root and 290 ps from the root
to the farthest sink. Each clock port meets one SLVT buffer (``BUFx4`` at
placement, ``BUFx8`` after the ECO stage) ahead of the select and the clock
mux's falling-edge flops, as every other port meets one
buffer, so that the neighbors drive one known load.

Every buffer passes a falling edge more slowly than a rising one, and over the
ten levels of a buffer tree this shortened the low phase of the core clock by
about 18 ps at SS. The driver beside the select is therefore an inverter, and
so is, in each subtree, the level two branchings below it (or the level above a
clock pin that hangs higher). The levels between carry the clock inverted, so
their rise and fall difference offsets that of the levels below. Every core
clock pin sees an even number of inverters, which the tree stage checks. The
tree builder's own root buffer, which stood right ahead of the register tree's
first buffer, is removed. Each clock gate is driven by a ``BUFx2`` of its own
beside it. A gate on a long tree net saw edges of about 110 ps, and its falling
output then came up to 12 ps later than its rising one.

The clock gates hang on a tree of their own, which the tree stage balances
against the registers' middle arrival by delay buffers and by moving gates up
their tree. A gate that stays more than 21 ps late, and cannot move up across
that tree's inverters, takes the nearest register tree net within 40 um that
carries the clock inverted, behind an ``INVx2`` as its driver, and delay
buffers between that driver and the gate bring it to the target. A late gate
with no such net within 40 um is fed from the inverted net that brings the
clock to it first, counting 0.3 ps for each micron of wire, through a tap of a
``BUFx4`` and an ``INVx8`` placed at that net's nearest pin. Its driver stays a
buffer, so that the long wire carries the clock in phase and the tap adds
little load to the top of the register tree. The equalizer's delay line gate,
with 290 registers spread over 73 x 46 um, is one of these.
