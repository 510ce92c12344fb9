Interface
=========

The block has three AXI4-Stream ports on the core clock, an AHB-Lite slave on
HCLK, the clock and reset inputs and the scan ports. The core clock is CLK_A in
mode A and CLK_B in mode B, as selected by ``clk_sel``.

Ports
-----

================  =====  =====  =======  ===================================
Port              Dir    Width  Clock    Function
================  =====  =====  =======  ===================================
clk_a             in     1               CLK_A, 1,228.8 MHz
clk_b             in     1               CLK_B, 983.04 MHz
clk_sel           in     1      async    0 selects CLK_A, 1 selects CLK_B
hclk              in     1               HCLK, 200 MHz
rst_n             in     1      async    core and clock-mux reset, low active
hresetn           in     1      async    AHB reset, low active
obs_tdata         in     32     core     observation sample (Q 31:16, I 15:0)
obs_tvalid        in     1      core
obs_tready        out    1      core
rxi_tdata         in     32     core     RX sample
rxi_tvalid        in     1      core
rxi_tready        out    1      core
rxo_tdata         out    32     core     cleaned RX sample, or the RX sample
                                         while ``CTRL.SHADOW`` is 1 (release 1.1)
rxo_tvalid        out    1      core
rxo_tready        in     1      core
hsel              in     1      HCLK
haddr             in     13     HCLK     byte address
htrans            in     2      HCLK
hwrite            in     1      HCLK
hsize             in     3      HCLK     only 3'b010 (word) is accepted
hwdata            in     32     HCLK
hready            in     1      HCLK
hrdata            out    32     HCLK
hreadyout         out    1      HCLK
hresp             out    1      HCLK     0 OKAY, 1 ERROR
scan_clk          in     1               SCAN_CLK, 100 MHz, scan shift only
scan_en           in     1      scan     shift enable
scan_mode         in     1      static   test mode
scan_in           in     16     scan     chain inputs
scan_out          out    16     scan     chain outputs, 0 while scan_mode is 0
================  =====  =====  =======  ===================================

Streams
~~~~~~~

Each stream follows AXI4-Stream. ``obs_tready``, ``rxi_tready`` and
``rxo_tvalid`` come from registers and are forced low while the core is in
reset. Once ``rxo_tvalid`` is high it stays high, with ``rxo_tdata`` unchanged,
until ``rxo_tready`` takes the sample, through a clock switch too.

``rxi_tready`` is high at most once in any 5 cycles, and only when the slot that
the transfer starts can run at once. ``obs_tready`` is also high at most once
in 5 cycles, and low while the observation stream leads the RX stream by 512
samples or more. An output sample appears on ``rxo_tdata`` 4 cycles after its
RX handshake when ``rxo_tready`` was high. While ``rxo_tready`` is low the
output buffer holds up to two samples and then ``rxi_tready`` stays low. After
a stall, a buffered sample is offered in the cycle after the one ahead of it is
taken.

Registers
---------

Accesses are 32 bits wide (``hsize`` = 2). Any other size ends with an ERROR
response and has no effect. Reads of unlisted addresses return 0, and writes to
them or to read-only fields are ignored, with an OKAY response. Every register
is in the core domain and is reset by ``rst_n``. Each access crosses to the core
through the bridge, so ``hreadyout`` is low for several HCLK cycles.

=======  ===========  ====  ===========  ========================================
Address  Name         Type  Reset        Fields
=======  ===========  ====  ===========  ========================================
0x000    ID           RO    0x48494301   block identifier
0x004    CTRL         RW    0            0 ADAPT, 1 CAL_TERM,
                                         2 SHADOW (release 1.1),
                                         8 CAL_START (W1, reads 0),
                                         9 TRAIN_START (W1, reads 0)
0x008    STATUS       mix   0            0 UNDERRUN (W1C), 1 CLAMP (W1C),
                                         2 CAL_DONE (W1C), 3 TRAIN_DONE (W1C),
                                         8 CAL_BUSY (RO), 9 TRAIN_BUSY (RO)
0x00C    STEP         RW    0x00000E0E   4:0 MU_CANCEL, 12:8 MU_EQ
0x010    DELAY        RW    0x00000010   10:0 D, 21:16 FRAC
0x014    GAIN_I       RW    0x00010000   17:0 signed, Q2.16
0x018    GAIN_Q       RW    0            17:0 signed, Q2.16
0x01C    NCO2_FREQ    RW    0            31:0 phase step of the square term
0x020    NCO3_FREQ    RW    0            31:0 phase step of the cube term
0x024    CAL_CFG      RW    0x00000801   7:0 CAL_ROUNDS, 13:8 CAL_STEP
0x028    TRAIN_LEN    RW    0x00000200   9:0 N
0x02C    TAPS         RO    T            7:0 CANCEL_TAPS
0x030    RX_COUNT     RO    0            RX samples accepted since reset
0x034    OBS_COUNT    RO    0            observation samples accepted
0x100    CANCEL_COEF  RW    0            coefficient c at 0x100 + 8c (I) and
                                         0x104 + 8c (Q), c = 0 .. 2T−1
0x200    EQ_COEF      RW    unit tap 0   tap k at 0x200 + 8k (I), 0x204 + 8k (Q)
0x0800   CAPTURE0     RW    none         sample i at 0x0800 + 4i, i < 512
                                         (Q 31:16, I 15:0, as on the streams)
0x1000   CAPTURE1     RW    none         sample i at 0x1000 + 4i, i < 512
                                         (Q 31:16, I 15:0, as on the streams)
=======  ===========  ====  ===========  ========================================

Coefficients are 24-bit signed values in bits 23:0, read back sign-extended to
32 bits. Canceller coefficient ``c`` is square tap ``c`` for ``c < T`` and cube
tap ``c − T`` otherwise. ``GAIN_I`` and ``GAIN_Q`` read back their 18-bit field
with bits 31:18 at 0. Fields that hold a count or a step keep the written value
and are limited where they are used:

* ``D`` outside 16 to 1500 is clamped to the nearer end when written, and sets
  ``CLAMP``. ``FRAC`` keeps the written value.
* ``CAL_ROUNDS`` of 0 runs one round. ``CAL_STEP`` of 0 makes no delay step.
* ``N`` of 0 is taken as 1 and values above 512 as 512.
* ``MU_CANCEL`` and ``MU_EQ`` of 0 apply the product unshifted.

Shadow mode
~~~~~~~~~~~

Release 1.1 adds ``CTRL.SHADOW``. In release 1.0 bit 2 of ``CTRL`` is not
implemented, reads 0 and ignores writes. While ``SHADOW`` is 1, ``rxo_tdata``
carries each RX input sample exactly as it was accepted on ``rxi_tdata``, 4
cycles after its RX handshake, with the handshakes, buffering and backpressure
of the cleaned sample. Everything else goes on as with ``SHADOW`` at 0: the
estimate, the residual ``e(n)`` that the LMS engine adapts on, training, and
calibration, which captures the RX sample ahead of the subtraction in either
case. Software can so train and calibrate the canceller in the background and
then switch it into the path. With ``SHADOW`` at 0 the block behaves as in
release 1.0.

Each output sample is either the cleaned sample or the RX sample, I and Q
alike. A sample takes the value of ``SHADOW`` that holds in cycle ``s + 3`` of
its slot, in which it enters the output buffer, and keeps it in the buffer.
A write of ``SHADOW`` applies to every RX sample whose handshake is in a core
cycle that starts after the HCLK edge ending the write's first data-phase
cycle, and every earlier sample keeps the old value, the samples in the output
buffer included. Every RX sample whose handshake follows the end of the write
therefore takes the new value.

Capture memory words hold two samples, so a write of one sample reads the word,
replaces its half and writes it back. A capture access while ``CAL_BUSY`` or
``TRAIN_BUSY`` is 1 ends with an ERROR response and has no effect.

Concurrent requests
-------------------

==========================================  ==================================
Requests that meet                          Outcome
==========================================  ==================================
AHB capture access during calibration or    ERROR response, no effect
training
AHB write of a canceller coefficient while  the AHB write is kept and the
an LMS step on it is in flight (cycles      whole step, I and Q, is lost
``s + 1`` to ``s + 6`` of its residual's
slot)
AHB read of a coefficient during            the value before or after a step,
adaptation                                  order free; I and Q are separate
                                            words and may straddle a step
AHB write of DELAY or GAIN during a         each round's update moves the
calibration                                 value that the register holds one
                                            cycle before the update; a write
                                            in that cycle or in the update's
                                            is replaced by the update
AHB write of an equalizer tap while         not allowed
``TRAIN_BUSY`` is 1
CAL_START while a calibration or a          ignored
training run is busy, and TRAIN_START
while either is busy
CAL_START and TRAIN_START in one write      the calibration starts and
                                            TRAIN_START is ignored
W1C of a STATUS flag in the cycle of its    the flag stays set
event
AHB write of ``CTRL.SHADOW`` during         each output sample is whole,
traffic                                     cleaned or RX; samples whose RX
                                            handshake is in a core cycle that
                                            starts after the HCLK edge ending
                                            the write's first data-phase cycle
                                            take the new value, and every
                                            earlier sample keeps the old one
A write of any other register field and a   the new value applies from a
slot                                        sample that is not specified,
                                            and every slot that starts after
                                            the write's response uses it;
                                            write datapath registers while
                                            the streams are held
``clk_sel`` change during traffic           not allowed; the neighbors hold
                                            the streams, and the block holds
                                            its handshakes as specified in the
                                            clocking section of the
                                            specification
``rst_n`` during an AHB access to the       ERROR response, or OKAY if the
core, or with one waiting in the bridge     core completed the access before
                                            the reset (up to three HCLK
                                            cycles after ``rst_n`` falls); a
                                            write answered ERROR may have
                                            taken effect before the reset,
                                            and a capture memory keeps it
``hresetn`` during an AHB access            the transfer ends; a write may or
                                            may not take effect; the next
                                            access is handled normally
A stream transfer offered during a core     not accepted; tready is low
reset
==========================================  ==================================
