First routed database and GDS
=============================

The chain from the tree to the GDS ran on 8 threads at commit 5c7b5e1. Figures
come from each stage's log and from ``build/hic/final_*.rpt``, which reads the
OpenRCX parasitics of the routed database at SS and FF.

=============  ================  ===========  ===============  ====================  ================
Stage          func_A WNS / TNS  func_B WNS   scan_shift WNS   Hold (A / B / shift)  Time, peak
=============  ================  ===========  ===============  ====================  ================
cts, repaired  −2.0 / −2.0       +94.5        +298.9           +2.5 / +2.5 / −114.0  248 s, 2.5 GB
shift_hold                                                     shift +5.0            64 s, 2.0 GB
grt, repaired  +0.25 / 0                                       +4.8                  231 s, 3.2 GB
final          −6.9 / −9.7       +116.9       +687.8           +2.0 / +2.0 / −6.0
=============  ================  ===========  ===============  ====================  ================

Global routing had no overflow, with M2 at 43% and M3 at 34% of their
resources. The detailed route took 3,038 s at 31.1 GB peak. Its violations fell
from 20,305 in the first pass to 2,616, 1,734, 95 and then 2 from the eighth
pass on; a run to the router's default 64 passes ended with the same 2. Both are
M4 spacing markers where a history SRAM's data net passes the edge of the SRAM
stacked beside it (``u_bank0`` at ``u_bank1`` and ``u_bank2`` at ``u_bank3``).
The router cannot clear them, so the floorplan needs more room between the
stacked macros. A first fill step found no SLVT filler and stopped, which lost
an hour of routing; the route stage now writes ``route.odb`` before the fill.

The remaining misses after extraction are two endpoints of ``u_bridge.response_data``
in func_A (−6.9 and −2.8 ps) and ``u_ahb_slave.rejected/SI`` in scan_shift hold
(−6.0 ps), whose data comes in on ``scan_in[15]``. Antenna checks found nothing,
and 440,263 fillers were added. The GDS streamed in 19 s with 127 cells.

``signoff run signoff/hic.toml -j 8 --out build/signoff/full`` was started on
this database. By the time this record was written, lock, size, bench, design,
grid, placement, coverage, equiv, lvs and macros had passed, antenna, frozen
and rebuilt were N/A, and two checks had failed:

- structure: ``haddr[0]``, ``haddr[1]`` and ``htrans[0]`` are unread and were
  not listed. They are now under ``[[allow]]``, since only word accesses are
  served and NONSEQ and SEQ are treated alike.
- crossings: 93 crossings in each functional mode had no entry. The clk_sel,
  rst_n, bridge and clock-mux synchronizers and the bridge's held words are now
  listed, and the next run will judge them.

The run had not finished timing, routing, DRC, power and IR drop. The project's
clock report (``scripts/clock_report.tcl``) stopped on the routed database with
STA-2204, so no routed insertion-delay figures exist yet.
