Release 1.1: shadow mode as an ECO
==================================

Release 1.1 adds ``CTRL.SHADOW`` as a functional ECO on release 1.0's routed
database (``build/hic/final.odb``, run 14). The RTL, model and bench changes
are the patches in ``eco/shadow``, and ``eco/shadow/eco.tcl`` makes the same
change in the database. This record holds the estimate written before the run,
the run and its figures.

Estimate
--------

The change in the netlist, counted on run 14's database before the run:

============================================================  =====
Cells                                                         Count
============================================================  =====
SHADOW register (``SDFHx1``), on chain 6 after CAL_TERM       1
write and hold gates, as synthesis built CAL_TERM's           2
read-back of bit 2 (address decode and OR)                    3
select inverter                                               1
output selects (``AO22x1``), one a bit                        32
repair: select fanout, slew, hold (allowance)                 11
total                                                         50
============================================================  =====

The goal ``cells_added`` is therefore at most 100 in ``signoff/hic_shadow.toml``.
Fill cells that give their sites to the new cells are not counted in the
estimate.
