Release
=======

The hand-off of ``hic`` is built by ``make signoff`` from a clean checkout
with an empty build folder. The figures below come from run 12
(``runs/closing.rst``): ``make signoff`` on commit d613b7e, on 8 threads, and
``signoff run signoff/hic.toml -j 8 --record`` on its build at commit 9bc27f9,
which adds the committed views and changes no input of the flow.

``signoff run signoff/hic.toml -j 8 --release`` on the same build, in a clean
checkout of commit 15384a2, ended SIGNOFF PASS with 31 checks passed (frozen,
antenna and levels do not apply). Release 1.0 is nevertheless held: the muxed
core clock misses the requirement of no phase shorter than 400 ps once the
routed delays are counted (below), and sign-off does not judge that figure.

Deliverables
------------

=========================================  ======================================  ==============================
Deliverable                                Path                                    Built by
=========================================  ======================================  ==============================
Layout                                     ``build/hic/views/hic.gds``             ``make views``
Abstract                                   ``views/hic.lef``                       ``make views``, ``make handoff-views``
Netlist, without and with supplies         ``build/hic/views/hic.v``, ``hic_pg.v``  ``make views``
Parasitics (OpenRCX, one corner)           ``build/hic/views/hic.spef``            ``make views``
Timing models, each mode at SS, TT, FF     ``views/hic_MODE_CORNER.lib``           ``make views``, ``make handoff-views``
Constraints, each mode and corner          ``views/hic_MODE_CORNER.sdc``           ``make views``, ``make handoff-views``
Pin order                                  ``doc/pin_order.rst``                   ``make pin-order``
Insertion-delay report                     ``doc/insertion_delay.rst``             ``make insertion-report``
A-B-A clock switch                         ``tests/clock_switch/``                 ``make sim-clock-switch``, ``make sim-clock-switch-sdf``
Integration notes                          ``doc/integration.rst``
=========================================  ======================================  ==============================

Sign-off holds the committed LEF and Liberty views to the rebuilt ones
(``[[rebuilt]]`` in ``signoff/hic.toml``). The large views stay in the build
folder. Their SHA-256 from run 12 (``make view-checksums``):

===============  ===========  ================================================================
File             Bytes        SHA-256
===============  ===========  ================================================================
``hic.gds``      132,389,212  5da30cfe4ec983c321aa262e3c6458b9935a95da3f256f6b60f928a96c0b083b
``hic.spef``     134,763,805  b9d970963b8ae60638b5e63f0b62d2d3fc4f72aae6422fa5e1678a20b6b4cdab
``hic.v``        28,014,089   2f696b28de8be7d60dd25a211cd04c656b6d286659be1dd82b3d7e90e8d95580
``hic_pg.v``     41,221,421   7801eddd89e06a1e1f5b50d24b2359a0f878d27fd03a2f15af101f145f4014d7
===============  ===========  ================================================================

Open items
----------

``signoff/pending`` has no rows.

- Duty cycle of the muxed core clock. With the routed delays, ``make
  clock-duty`` reads the low phase of CLK_A at 366.9 ps at the sinks at SS
  (func_A), against 400 ps; the select output alone is at 388.9 ps. The
  zero-delay switch simulation reads 406 ps. The cause and the trials are in
  ``runs/closing.rst``. The select, the upper tree and the clock gates' drivers
  have changed since (``runs/duty_cycle.rst``). On run 13's routed database
  every phase is at least 401.6 ps, but run 13 misses the insertion limit
  (351.5 ps func_A, 354.1 ps func_B) and has no sign-off run. The views and
  checksums above are run 12's.
- Figures through the SRAMs rest on their typical-only abstract model and are
  estimates, as are power and IR drop.
- Mutant 6 (the bridge's capture held at 1) survives; ``doc/verification.rst``
  gives the reason.
