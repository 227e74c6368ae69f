r36: the grade with the macro lead, the select copies at their loads and logic repair
=====================================================================================

The second build of the grade (``flow/grade_180.tcl`` with the three fixes of
r35, the same synthesis, eight threads) moved 80 select flip-flops to their
loads (14.1 mm in all) and placed and routed with no other change.

=================================  =========  =========
Figure, slow corner                r35        r36
=================================  =========  =========
worst setup, final                 -0.295     -0.139
total negative setup (ns)          -48.3      -14.1
endpoints within 0.1 ns            not read   288
SRAM read                          -0.296     -0.139
SRAM inputs                        +0.378     +0.866
accumulator sums                   -0.152     +0.132
window-1 select (T4)               -0.013     +0.550
select copies' inputs              +2.274     +2.415
clock gates' enables               +0.204     +0.724
SRAM lead at the slow corner       0.421      0.679
mean register clock arrival        2.344      2.104
=================================  =========  =========

Hold stayed at +0.103 ns at the fast corner in both modes. Every path of
the 200 worst is now an SRAM read of the north strip, whose macros missed
by 0.027 to 0.139 ns, while the south strip's read with +0.36 to +0.43 ns.
The north strip's branch runs 2.2 mm from the clock pin, and its chain from
the root reached the macros at 1.28 ns against a mean register arrival of
2.02 ns at the tree stage, so a larger aim cannot buy more lead there. The
paths out of the north capture banks had 1.10 to 1.56 ns, and the paths into
them 0.15 to 0.19 ns of hold at the fast corner.

Fix for the next run: the capture bank of a macro whose read misses takes a
later clock, by buffers after the bank's own clock gate, while the paths out
of the bank keep at least 0.5 ns.
