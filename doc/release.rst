Release
=======

Release 2.0 of ``hic`` is run 18 (``runs/release_2_0_mend.rst``): release
1.1's RTL with the three mends of design review cases 34 to 36, laid out by
one ``make signoff`` at 12 threads from an empty build folder at commit
c42966a, which built every stage from synthesis to the GDS and the views. Its
sign-off step was given ``--record --release`` and ended at once with
``SIGNOFF ERROR`` (a release compares with the record, which must be written
in a run of its own), and the make was stopped in its first own check.
``make signoff SIGNOFF_FLAGS=--record`` on
that build at commit f17d582, which adds the committed views, the insertion
report, the pin order and the layout picture and changes no stage input, found
every stage up to date and ran ``signoff run signoff/hic.toml -j 12
--record``, which ended ``SIGNOFF PASS hic: 30 passed; not applicable: frozen,
antenna, levels, record`` and wrote ``runs/signoff.csv``, and then the
project's own checks, which all passed. ``signoff run signoff/hic.toml -j 12
--release`` on the same build at commit d922301 ended ``SIGNOFF PASS hic: 31 passed; not applicable: frozen, antenna, levels`` in about 25 minutes, record included (19 of 19 figures within their bounds). Commit
d922301 changes a comment in ``flow/global_route.tcl`` and no command; it is
the only stage input that differs from c42966a. Run 17, the first layout of
these sources, missed two of the own checks and is not a release
(``runs/release_2_0.rst``). The make targets, paths and sources of this section
are the current ones.

Release 2.0
-----------

=========================================  ========================================  ==============================
Deliverable                                Path                                      Built by
=========================================  ========================================  ==============================
Layout                                     ``build/hic/views/hic.gds``               ``make views``
Abstract                                   ``views/hic.lef``                         ``make views``, ``make handoff-views``
Netlist, without and with supplies         ``build/hic/views/hic.v``, ``hic_pg.v``   ``make views``
Parasitics (OpenRCX, one corner)           ``build/hic/views/hic.spef``              ``make views``
Timing models, each mode at SS, TT, FF     ``views/hic_MODE_CORNER.lib``             ``make views``, ``make handoff-views``
Constraints, each mode and corner          ``views/hic_MODE_CORNER.sdc``             ``make views``, ``make handoff-views``
Pin order                                  ``doc/pin_order.rst``                     ``make pin-order``
Insertion-delay report                     ``doc/insertion_delay.rst``               ``make insertion-report``
A-B-A clock switch                         ``tests/clock_switch/``                   ``make sim-clock-switch``, ``make sim-clock-switch-sdf``
Integration notes                          ``doc/integration.rst``
=========================================  ========================================  ==============================

The GDS and the SPEF are written with their dates set to zero
(``scripts/fixed_dates.py``), so that a rebuild gives the same bytes. Their
SHA-256 from run 18 (``sha256sum`` in ``build/hic/views``, as ``make
view-checksums`` prints them):

===============  ===========  ================================================================
File             Bytes        SHA-256
===============  ===========  ================================================================
``hic.gds``      132,451,820  e23134e9b9b9ae5c73e31096eb0af020f620e3919ecf79ab7df7242c4d65497e
``hic.spef``     134,542,434  0e1f5e5eb7c9b4b8b6a695ffcbd6eeaef2815455227deca0cc75e9eff2a60ef2
``hic.v``        28,097,292   4efca99be3d00b2fc815e95a09ea4d251df584d025b27af8516a3bab966567a9
``hic_pg.v``     41,133,432   9af2d1afcd995d7727401a5689faa46d480c4604f5bb9da366d3b788a0644c3c
===============  ===========  ================================================================

The ports, pins, outline and LEF are those of release 1.0. The Liberty and SDC
views are new, since the insertion delays moved.

================================  ==========  =================================================================
Result                            Limit       Run 18
================================  ==========  =================================================================
setup at SS, func_A               0           +30.7 ps
setup at SS, func_B               0           +128.6 ps
setup at SS, scan_shift           0           +129.3 ps
hold, every mode                  0           +2.8 ps at FF, +9.6 ps at TT, +17.9 ps at SS
insertion, func_A / func_B        350 ps      325.6 / 327.7 ps (``doc/insertion_delay.rst``)
skew within the core clock        80 ps       43.2 ps
mode difference, port registers   25 ps       2.0 ps
shortest phase, muxed clock       400 ps      static timing with 5% OCV: 401.2 ps (high phase, FF) and
                                              403.6 ps (low phase, SS) in func_A, func_B 500.4 ps;
                                              401.5 ps in the SDF simulation of the routed clock path
utilization (routed)              54 ± 3%     56.5%
================================  ==========  =================================================================

Open items of release 2.0 (``signoff/pending`` has no rows):

- Hold at FF (+2.8 ps) and the high phase of the muxed clock at FF (1.2 ps
  over the limit) are the smallest margins. A change of the tree, the ECO or
  the extraction can take them away; ``make signoff`` fails if it does.
- ``ID`` reads 0x48494301, as in releases 1.0 and 1.1.
- Figures through the SRAMs rest on their typical-only abstract model and are
  estimates, as are power and IR drop. Mutant 6 survives, and at a release,
  which counts the main bench alone, mutant 14 (``enable_b`` inverted in the
  clock mux's token logic, caught by the clock-switch bench) survives too.

Release 1.0
-----------

The make targets, paths and sources named in this section and the next are those
of the commits named there. Release 1.0 of ``hic`` is run 14
(``runs/insertion.rst``). Its build was made in a clean clone with 12 threads in
two steps: ``make place`` from an empty build folder at commit a938692, then
``make views`` at commit cbf0b5c, which changes only the tree stage
(``flow/cts.tcl``) and the Makefile's thread count; no input of synthesis or
placement differs, and the placed database equals run 13's byte for byte. ``make
signoff SIGNOFF_FLAGS=--record`` on that build at commit a97799b, which adds the
committed views, reports and records and changes no input of the flow, ran
``signoff run signoff/hic.toml -j 12 --record`` whole (SIGNOFF PASS, 30 checks
passed; frozen, antenna and levels do not apply, and record wrote the figures)
and the project's own checks, which passed. ``signoff run signoff/hic.toml -j 12
--release`` on the same build, in a clean checkout of commit f1c3ade (the commit
that records these figures), ended ``SIGNOFF PASS hic: 31 passed; not
applicable: frozen, antenna, levels`` in 1,449 s, record included (19 of 19
figures within their bounds).

Deliverables
------------

=========================================  ========================================  ==============================
Deliverable                                Path                                      Built by
=========================================  ========================================  ==============================
Layout                                     ``build/hic/views/hic.gds``               ``make views``
Abstract                                   ``views/release_1.0/hic.lef``             ``make views``, ``make handoff-views``
Netlist, without and with supplies         ``build/hic/views/hic.v``, ``hic_pg.v``   ``make views``
Parasitics (OpenRCX, one corner)           ``build/hic/views/hic.spef``              ``make views``
Timing models, each mode at SS, TT, FF     ``views/release_1.0/*.lib``               ``make views``, ``make handoff-views``
Constraints, each mode and corner          ``views/release_1.0/*.sdc``               ``make views``, ``make handoff-views``
Pin order                                  ``doc/release_1.0/pin_order.rst``         ``make pin-order``
Insertion-delay report                     ``doc/release_1.0/insertion_delay.rst``   ``make insertion-report``
A-B-A clock switch                         ``tests/clock_switch/``                   ``make sim-clock-switch``, ``make sim-clock-switch-sdf``
Integration notes                          ``doc/integration.rst``
=========================================  ========================================  ==============================

Sign-off holds the committed LEF and Liberty views to the rebuilt ones
(``[[rebuilt]]`` in ``signoff/hic.toml``). The large views stay in the build
folder. Their SHA-256 from run 14 (``make view-checksums``):

===============  ===========  ================================================================
File             Bytes        SHA-256
===============  ===========  ================================================================
``hic.gds``      132,792,960  ec78c2faed17339234a947b6fe9ff699d28db8fd5b2dea12a34b77141afd17ba
``hic.spef``     135,146,312  c1fec14235c019b15c861c9d90f792d0891a8277ff2f793de73e738d15b13ccc
``hic.v``        28,011,705   ca7770a9b98194c7230fc2ec91c95555f456e65113f9e69ae369c4e1b80f2ad0
``hic_pg.v``     41,230,005   147b14b36b6d749e289aded58a007a4d121357e1c3569f1633aa34db121e8d38
===============  ===========  ================================================================

The GDS and the SPEF of release 1.0 carry the dates on which they were
written (the GDS library and structure dates, the SPEF ``*DATE``), so a
rebuild gives other checksums for those two files. Their checksums above name
the delivered files only. The netlists and the committed LEF, Liberty and SDC
views rebuild to the same content.

Results
-------

================================  ==========  =================================================================
Result                            Limit       Run 14
================================  ==========  =================================================================
setup at SS, func_A               0           +26.9 ps
setup at SS, func_B               0           +134.0 ps
setup at SS, scan_shift           0           +195.0 ps
hold, every mode                  0           +3.8 ps at FF, +9.4 ps at TT, +17.8 ps at SS
insertion, func_A / func_B        350 ps      325.5 / 328.1 ps (``doc/release_1.0/insertion_delay.rst``)
skew within the core clock        80 ps       53.8 ps
mode difference, port registers   25 ps       2.6 ps
shortest phase, muxed clock       400 ps      400.9 ps (high phase, FF, static timing); 401.1 ps in the SDF
                                              simulation of the routed clock path; func_B 500.7 ps
================================  ==========  =================================================================

Open items
----------

``signoff/pending`` has no rows.

- The duty cycle of the muxed clock is met by 0.9 ps (high phase 400.9 ps at
  FF, at the delay line's registers). A change of the tree, the ECO or the
  extraction can take that away; ``make signoff`` runs ``make clock-duty``
  and fails if it does.
- The release build was made in two steps (above), not by one ``make
  signoff`` from an empty build folder.
- Figures through the SRAMs rest on their typical-only abstract model and are
  estimates, as are power and IR drop. The latest clock pin of both modes is
  an SRAM clock pin (325.5 ps func_A).
- Mutant 6 (the bridge's capture held at 1) survives; ``doc/verification.rst``
  gives the reason.

Release 1.1
-----------

Release 1.1 adds ``CTRL.SHADOW`` as a functional ECO on release 1.0's routed
database (``runs/shadow_eco.rst``). It is run 15: ``make shadow-views`` at
commit 3586eac on run 14's build, 12 threads, and ``make signoff-shadow
SIGNOFF_FLAGS=--record`` at commit 0aeeefd (SIGNOFF PASS, 31 checks passed;
antenna and levels do not apply, and record wrote the figures), whose own
checks passed. ``signoff run signoff/hic.toml -j 12`` on release 1.0's
database at commit bce52a3 still passes (31 checks, record included).
``signoff run signoff/hic_shadow.toml -j 12 --release`` on run 15's build, in
a clean checkout of commit 7565e21 (the commit that records these figures),
ended ``SIGNOFF PASS hic_shadow: 32 passed; not applicable: antenna, levels``
in about 29 minutes, record included (19 of 19 figures within their bounds).
Release 1.1 is signed off in func_A, func_B and scan_shift.

=========================================  ==============================================  ================================
Deliverable                                Path                                            Built by
=========================================  ==============================================  ================================
Layout                                     ``build/hic_shadow/views/hic.gds``              ``make shadow-views``
Abstract                                   ``views/release_1.1/hic.lef``                   ``make shadow-handoff-views``
Netlist, without and with supplies         ``build/hic_shadow/views/hic.v``, ``hic_pg.v``  ``make shadow-views``
Parasitics (OpenRCX, one corner)           ``build/hic_shadow/views/hic.spef``             ``make shadow-views``
Timing models, each mode at SS, TT, FF     ``views/release_1.1/hic_MODE_CORNER.lib``       ``make shadow-handoff-views``
Constraints, each mode and corner          ``views/release_1.1/hic_MODE_CORNER.sdc``       ``make shadow-handoff-views``
Pin order                                  ``doc/release_1.1/pin_order.rst``               ``make shadow-pin-order``
Insertion-delay report                     ``doc/release_1.1/insertion_delay.rst``         ``make shadow-insertion-report``
=========================================  ==============================================  ================================

The ports, pins and outline are release 1.0's, and the LEF is the same file.
The GDS and SPEF of release 1.1 are written with their dates set to zero
(``scripts/fixed_dates.py``), so that a rebuild gives the same bytes: the
final stage and the GDS stream run a second time on run 15's ECO database,
in another folder, gave the same SHA-256 for both. Their SHA-256 from run 15
(``make shadow-view-checksums``):

===============  ===========  ================================================================
File             Bytes        SHA-256
===============  ===========  ================================================================
``hic.gds``      132,987,734  95f3411ff0489db112719672356fc9bee1d4c4b988e76722eab9388cb056c09a
``hic.spef``     135,508,843  03cda3b1c6ebf2d94756feededa98a58370a1fe58a906a36e43dfb3489940e13
``hic.v``        28,011,321   15eb94c2143fcc47dd9917064e03dacff6990b8a914dd409a63056243e3cfab0
``hic_pg.v``     41,226,099   cac8507d517919c9f0826f3959df0008cde515c4de84fab09c23d777a0cba44a
===============  ===========  ================================================================

================================  ==========  =================================================================
Result                            Limit       Run 15
================================  ==========  =================================================================
setup at SS, func_A               0           +13.5 ps
setup at SS, func_B               0           +135.1 ps
setup at SS, scan_shift           0           +192.7 ps
hold, every mode                  0           +3.9 ps at FF, +9.4 ps at TT, +17.8 ps at SS
insertion, func_A / func_B        350 ps      325.5 / 328.0 ps (``doc/release_1.1/insertion_delay.rst``)
skew within the core clock        80 ps       53.8 ps
mode difference, port registers   25 ps       2.6 ps
shortest phase, muxed clock       400 ps      400.9 ps (high phase, FF, static timing); func_B 500.8 ps
cells added                       160         45 (goal: twice the estimate of 80 cells)
nets rerouted                     4,300       252 (goal: 5% of the signal nets)
================================  ==========  =================================================================

Open items of release 1.1:

- Setup in func_A is +13.5 ps, against +26.9 ps in release 1.0, on release
  1.0's own reset path to ``u_history.lead[23]``, whose 45-pin reset net the
  SHADOW register joined and the ECO routed again.
- ``make release-1.1`` has not been run in one piece from a clean checkout.
- The shadow run accepts either value for every sample not yet taken at a
  SHADOW write, which is looser than the interface, where samples already in
  the output buffer keep the old value.
- The items of release 1.0 above stand for release 1.1 as well: the 0.9 ps
  duty margin (400.9 ps again), the estimates through the SRAMs and mutant 6.

Release 1.2
-----------

Release 1.2 (spare cells, a metal-programmable revision field and the reset
fix, as an ECO on release 1.1, with its metal-only change guide at commit
5ea1fe5) was not built. Its ECO's incremental detailed route did not end in
the six trials of run 16 (``runs/release_1_2_eco.rst``), so it has no
deliverables. Release 2.0 does not carry its spare cells or revision field.
