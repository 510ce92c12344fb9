First synthesis: cell count at 8 taps
=====================================

The whole block was synthesized at ``CANCEL_TAPS`` = 8 with the flow's first
script (LVT, ABC's default script, the default carry map). The counts come from
``build/hic/synth_stat.txt``::

   104800 1.82E+04 cells
   Chip area for module '\hic': 18218.433720
     of which used for sequential elements: 3501.649440 (19.22%)

The plan budgets about 900 cells for each MAC and 50,000 for the block. Synthesis
of the multiplier alone gave about 2,300 cells. That version split the 18-bit
coefficient into three 6-bit parts and registered three 16 x 6 products, each
mapped to an array of ripple adders.

The multiplier was rewritten as a radix-4 Booth multiplier. Stage 2 holds the
Booth selection and a carry-save tree, and stage 3 holds one 34-bit adder, so
the latency stays at three cycles. Built alone, it has 1,233 cells against
1,752 in the same script, and it was checked on 2.6 million products against
the exact result.
