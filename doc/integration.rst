Integration notes
=================

The block is hardened flat as ``hic`` and delivered with its GDS, LEF, a
Liberty timing model and an SDC for each mode, the netlist, the SPEF and the
pin order. This section lists what the chip around it must provide.

Clocks
------

CLK_A and CLK_B must both run whenever ``rst_n`` or ``clk_sel`` changes. The
clock mux hands over between them only on the falling edges of both clocks, so
a stopped clock stops the hand-over, and the core clock with it.

``clk_sel`` may change only while the neighbors hold all three streams: the
feedback-receiver DFE and the RX decimator keep ``obs_tvalid`` and
``rxi_tvalid`` low, and the channel filter keeps ``rxo_tready`` low, from before
the change until 16 cycles of the new clock plus the two-cycle synchronizer
have passed, which is within 30 ns of the change in either direction. A sample
already offered on ``rxo_tdata`` stays offered through the switch. The block
keeps its state while its clock is stopped, and the output continues
bit-exactly after the switch.

HCLK and SCAN_CLK are independent of the core clocks. SCAN_CLK is used only
with ``scan_mode`` high.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers. The
neighbors are balanced to the block's insertion delay, which is at most 350 ps
in both modes. At SS in run 18 (release 2.0) the core clock's registers and SRAM
clock pins see 282.4 to 325.6 ps in mode A (mean 297.2 ps) and 284.4 to 327.7 ps
in mode B (mean 299.3 ps), and the HCLK registers 101.4 to 104.2 ps (mean 103.1
ps). The latest pins in both modes are the equalizer's delay line registers. The
figures per pin group, with the SRAM clock pins, whose latency rests on the
SRAM's typical-only model, are in the insertion-delay report of the hand-off.
The means are 6.1 ps (mode A) and 5.7 ps (mode B) later than in releases 1.0 and
1.1 (291.1 and 293.6 ps), so neighbors balanced to those releases must move by
that much.

=================  ==============  ==============  ================================
Interface          Mode A          Mode B          Direction
=================  ==============  ==============  ================================
Observation in     366 ps          458 ps          input delay
RX in              326 ps          407 ps          input delay
RX out             407 ps          509 ps          output delay
AHB-Lite           2.5 ns          2.5 ns          input and output delay (HCLK)
Scan               4 ns            4 ns            input and output delay
=================  ==============  ==============  ================================

Every input is driven by the equivalent of ``BUFx4_ASAP7_75t_R`` and every
output sees 5 fF. In scan shift the scan ports are timed against SCAN_CLK. In
the functional modes ``scan_in[15]``, which heads the HCLK chain, is timed
against HCLK and the other scan ports against the core clock. The setup paths
from ``scan_in[0]`` to ``scan_in[14]`` are false there, because ``scan_en`` is
held at 0 and deselects every scan input.

Stream ordering
---------------

Observation sample ``t`` is paired with RX sample ``t + D``. The pairing does
not depend on timing, but the observation sample must be in the history when
the RX stream needs it. Each observation sample ``t`` must be accepted no later
than RX sample ``t + D − 16``, and the observation stream may lead the RX
stream by at most 512 samples, beyond which ``obs_tready`` stays low. A sample that is not in the history when the RX stream reads it is replaced by
zero and sets ``UNDERRUN``. Keeping the two
streams in step, with the observation sample delivered no later than its RX
sample, satisfies the rule for every ``D``.

After a core reset both streams count from zero again. The two neighbors must
therefore restart together, with no samples of the old numbering in flight.

Resets
------

Both resets must be asserted at power-up, since each initializes only its own side. ``rst_n`` must stay low for at least 20 ns and ``hresetn`` for at least 15 ns.
Both may be asserted at any time. After ``rst_n`` rises, the streams and the
core registers are available within 14.6 ns. An AHB access made while
``rst_n`` is low ends with an ERROR response. ``hresetn`` alone leaves the
core and its streams running. The AHB slave keeps ``hreadyout`` high and
``hresp`` OKAY in every cycle while ``hresetn`` is low, as the AHB-Lite
protocol specification requires in its reset section, and a transfer in the
first cycle after ``hresetn`` rises is served normally. ``hresetn`` must rise
synchronously to HCLK, as the protocol specifies.

Registers written by software
-----------------------------

Datapath settings (``STEP``, ``DELAY``, ``GAIN_*``, ``NCO*_FREQ``) should be
written while the streams are held, since a write during traffic takes effect
from a sample that is not specified, and every slot that starts after the
write's response uses it. Equalizer taps must not be written while
``TRAIN_BUSY`` is 1. The training reference in capture memory
1 is overwritten by each calibration, so software reloads it before the next
training run.

Shadow mode
-----------

With ``CTRL.SHADOW`` set, the RX output carries the RX
input samples unchanged while the canceller, its adaptation, training and
calibration run as usual, so software can train and calibrate in the
background and then clear ``SHADOW`` to put the cleaned samples on the output.
The switch needs no hold of the streams: each output sample is whole, and every
sample accepted after the AHB write of ``CTRL`` has ended takes the new
setting. ``CTRL`` also holds ``ADAPT``, ``CAL_TERM`` and the two start bits, so
software writes ``SHADOW`` with the other fields it means to keep and with both
start bits at 0.

Hand-off views
--------------

``make views`` writes them into ``build/hic/views/`` from the routed database:

* ``hic.gds`` and ``hic.lef`` (an abstract with the occupied layers blocked,
  pins on M4 to M7 at the edges named in the floorplan of the specification);
* ``hic.v`` and ``hic_pg.v``, the netlist without and with supply pins;
* ``hic.spef``, the OpenRCX parasitics of the routed database (one extraction
  corner);
* ``hic_MODE.sdc`` for func_A, func_B and scan_shift;
* ``hic_MODE_CORNER.lib`` for each mode at SS, TT and FF, each written in a
  session with that corner's libraries alone, and from the constraints
  without the driving cell, which would otherwise count in every arc from an
  input.

``make views`` also writes ``hic_MODE_CORNER.sdc``, a copy of each mode's SDC
that stands alone. The mode SDCs measure port delays against the mean clock
arrival at the block's registers with a procedure of the sign-off
installation. In the hand-off copies that procedure is resolved to numbers for
the routed database at that corner, and the reference register and its
latencies are given in a comment. ``make check-views-sdc`` reads each copy in
a clean session with the views' netlist and parasitics and compares every port
path's slack with the mode SDC. The Liberty views are written without the
driving cell, so the chip-level timing adds its own. The SRAM has one typical
timing view, so every figure through it is an estimate.

``doc/insertion_delay.rst`` is the per-mode insertion-delay report of the
routed database (``make insertion-report``), and ``doc/pin_order.rst`` the pin
order from the routed DEF (``make pin-order``).

Static IR drop was analysed by sign-off with the supply fed at the M9 straps,
4 mW for each SRAM (the specification's figure, since its model is
abstract), and the activity of the mode A workload. The result is an estimate.

Clock phases
------------

In the SDF simulation of run 18's routed clock path the muxed core clock keeps
every phase at the registers at 401.5 ps or longer at SS, TT and FF, and static
timing with 5% OCV (``make clock-duty``) reads the shortest phases in mode A at
401.5 ps high and 403.6 ps low at SS, 401.5 and 404.1 ps at TT, and 401.2 and
404.5 ps at FF. Mode B keeps at least 500.4 ps. The chip's clock sources must
deliver CLK_A and CLK_B at a 50% duty cycle at the ports; any distortion ahead
of the ports comes off the static margin of 1.2 ps. The release record lists
the open items.
