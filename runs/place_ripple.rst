First placement: ripple-carry adders
====================================

The first placed run (104,633 cells, 8 taps, the first multiplier) entered
timing repair with every wide adder mapped as a ripple chain::

   [INFO RSZ-0094] Found 3429 endpoints with setup violations.
        0* | ... | -776.931 | -1060629.6 | -769423.9 | 3429 | u_canceller.estimate_q\[23\]$_SDFFE_PP0P_/D

Repair made no progress in 45 minutes and the run was stopped. Two causes were
found in synthesis. Yosys maps ``$lcu`` to a ripple chain by default, and ABC's
default script runs ``dc2``, which rebuilds a prefix adder into a ripple chain
again. A registered 34-bit adder alone mapped to 896 ps with ``dc2`` and to
about 370 ps without it, at almost the same area.

The synthesis script now maps carries with the Han-Carlson prefix network and
runs ABC without ``dc2``.
