r00 The lane synthesized alone
==============================

``nlm_lane`` was written first and synthesized alone at the slow corner with a
6.25 ns clock and 0.19 ns of setup uncertainty, clock gating on, before the
rest of the design existed. The figures are synthesis estimates without a
layout, from the lane of ten stages that registered its own operands (r02
later moved that stage into the window, leaving nine).

==========================  ======  ===========  ==========  ====================  ================
Build                       Cells   Flip-flops   Area (um2)  Synthesis estimate    Timer, wire load
==========================  ======  ===========  ==========  ====================  ================
normal, 6.25 ns             7,725   846          109,581     +0.09 ns              -0.66 ns
built at 5.75 ns            7,770   846          109,960     about +0.60 at 6.25   -0.13 ns
built for speed             9,279   846          126,009     period 3.68 ns        +1.68 ns
==========================  ======  ===========  ==========  ====================  ================

A version of nine stages, with the squares and their sum in one stage, had its
square stage 0.20 ns short in the timer, so the squares kept a stage of their
own. 836 of the 846 flip-flops were behind clock gates, only the valid bits
on the free clock.

Ten lanes of about 7,700 cells set the size of the block, so NUM_LANES stayed
at 10 (see the specification's Lane count). The whole block placed with the
lane stages at +0.118 ns (r02), which settled the difference between the two
estimates in favour of the pipeline as built.
