Synthesis variants and the tap count
====================================

With the Booth multiplier, four variants of the whole block were synthesized
and timed in OpenSTA without placement (ideal clock, no wires, SS LVT, no
uncertainty or derate). The script differed only in the carry map and the tap
count.

========  ============  =======  ==========  =================
Taps      Carry map     Cells    Area um²    Worst slack, ps
========  ============  =======  ==========  =================
8         Kogge-Stone   92,790   16,951      +195
8         default       83,852   16,124      +110
6         Kogge-Stone   85,203   15,882      +153
6         Han-Carlson   79,531   15,298      +168
========  ============  =======  ==========  =================

No tap count from 6 to 12 reaches the planned 50,000 cells, so ``CANCEL_TAPS``
is set to 6, the end of the range nearest the plan, and the planned size is
corrected to about 80,000 cells. The model's cancellation depth at 6 taps is
30.9 dB for the square term and 25.9 dB for the cube term
(``python3 model/depth.py``), against 29.9 and 22.5 dB at 8 taps. The 25
multipliers of the equalizer, aligner, basis generator, LMS engine and
correlator are fixed by the plan, and with the canceller's 12 they make up most
of the count. The Han-Carlson map gives the
fewest cells with margin, and the flow uses it.
