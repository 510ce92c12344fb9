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

Fill cells that give their sites to the new cells are not counted in the
estimate.

Trial A (commit bdbd8ae's script with a setup margin of 5 ps) added 45 cells:
the 39 of the edit and 6 buffers of ``repair_design`` on the select nets. Its
flow timing after the repair read +10.4 ps of setup at SS (+28.6 ps on the
released database), on ``u_rx_port.sample[19]`` to
``u_lms.u_product_qq.data_stage[11]``: the select's wire hangs on the RX port
register's output, which also starts the LMS product path. The run below
repairs setup to the flow's own margin of 20 ps, which buffers such outputs.
The estimate is raised before that run by one buffer for each of the 32 RX
port register outputs, to 80 cells, and the goal ``cells_added`` in
``signoff/hic_shadow.toml`` is at most 160.
