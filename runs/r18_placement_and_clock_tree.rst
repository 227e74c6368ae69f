r18: placement forecast and clock tree
======================================

Runs r14 to r18, all at eight threads, after run r13 had made the flow's
final timing equal to sign-off's. r14 and r15 were trials on the RTL of
6781f7e; r17 added the RTL of 9a5e6f3 (review fixes, 90 more flip-flops);
r18 is that RTL with the flow of commit c3a3389, the layout that the release
run rebuilds.

Placement stage
---------------

The placement stage's own report (ideal clocks, placement wires) read up to
3 ns of setup misses that the later stages removed. The worst class was the
line buffer's write path::

   second_word/Q -> rebuffer46596 (inv_1) -> rebuffer43963 (buf_2) 0.15 pF
     -> rebuffer47089 (buf_2) 0.25 pF -> fanout47171 (buf_2) 0.30 pF, 1.00 ns
     -> ... 15 stages ... -> g_macro[5].u_sram.u_macro/A_DIN[0]   slack -2.214

The path is real logic: ``second_word`` selects the half of every write word
for six macros across a strip. The placement stage repaired design rules with
no margin, so its buffers ran two-drive cells into 0.25 to 0.3 pF at up to
1.1 ns a stage, and the clock tree stage's repair (70% slew and 50%
capacitance margins) later rebuilt the same nets. The forecast was wrong
because the placement stage lacked the later stages' margins, not because
of the macros' clock model: the SRAM's setup at the slow corner is negative
(the required time reads 6.88 ns) and the ideal clock is kinder to the write
path than the built tree, which clocks the macros early.

=====  ====================================================  ==========  ===========  ===========  ===========
Run    Placement stage                                       WNS (ns)    TNS (ns)     write path   read path
=====  ====================================================  ==========  ===========  ===========  ===========
r13    repair without margins                                -3.060      -205.6       -2.214       -0.808
r14    design rules with 70% / 50% margins                   -2.659      -135.6       +0.255       +0.064
r15    and design rules again after the last setup repair    -1.723      -614.8       -1.721       +0.064
r17    design rules, then setup, as the later stages do      +0.077      0            +0.897       +0.077
r18    same flow as r17                                      +0.077      0            +0.897       +0.077
=====  ====================================================  ==========  ===========  ===========  ===========

r14's worst was a window path on which setup repair had left an
``a22oi_1`` driving 0.22 pF at 2.8 ns slew after the last legalization. r15
repaired design rules once more after that repair, with no setup repair
behind it, and strung small buffers along the line buffer's address nets.
From r17 on the second repair does design rules first and setup after, and
the placement stage reads +0.077 ns where the routed block reads +0.062 ns
(r18, sign-off's extraction).

Clock tree
----------

The clock pin stands on the south edge at x = 334 um, as the pin plan puts
the clock, reset and scan pins. Breakdown of the latest register of run r07
at the slow corner (late arrivals, sign-off's extraction)::

   clk pin (334, 11)         -> five inverters up to (692, 1425)      0.74 ns   trunk to the middle
   three levels              -> window 1 unit gate (1142, 1096)       1.26 ns
   unit gate (slgcp_1)                                                1.50 ns
   four levels, 450 um west and back                                  2.32 ns   gated branch
   register clock gate                                                2.47 ns
   four levels, 280 um east                                           3.04 ns   early[1][110]

The unit gates drive 5 to 439 register clock gates each, and the 2,115
register gates drive 8 flip-flops at the median, spread over 113 um (width
plus height) at the median and 528 um at the 90th percentile. The builder
clustered at most 60 um, so most of its 7,239 leaf buffers drove one or two
flip-flops.

Why the measured skew exceeds the builder's count. The builder balanced the
registers to 197.5 ps on its estimates, which price wires per micron and a
via at 2 ohm. With the same tree timed both ways (r14, slow corner, nominal
arrivals), the registers spread over 0.204 ns on the estimates and over
0.534 ns on sign-off's extraction, which prices each via cut at 20 ohm and
scales capacitance by 1.12. Extraction moved single registers by -0.173 to
+0.249 ns: branches with many short nets and pin accesses (the two window
subtrees, with two levels of gates) became later, long trunk wires earlier.
The clock nets carry 95,909 vias on 806 mm of wire. Routing detours add a
further 77 to 90 ps by the builder's own estimate. Derates and edges are not
part of these figures; the builder's timer with them gives 431 to 453 ps.

Design changes. Clusters may now span 120 um, taken from the median span of
a register gate's flip-flops, and the SRAM branch uses sixteen-drive buffers
every 500 um, because the north strip's chain of eight-drive buffers every
250 um (2.4 mm from its tap by the clock pin) arrived after the shorter tree.
The trunk from the south edge to the middle (0.74 ns) follows from the pin
plan and stays.

=====  ======  ======  =====  =====================  =========  =========  =============  ==============
Run    clock   leaf    depth  slow mean (min-max)    slow skew  fast skew  SRAM lead      builder skew,
       cells   cells                                                       slow / fast    timer spread
=====  ======  ======  =====  =====================  =========  =========  =============  ==============
r13    10,327  7,239   15-20  2.617 (2.417-2.891)    0.474      0.183      0.434 / 0.209  197.5 / 452.6
r15    8,381   n/r     n/r    2.458 (2.291-2.728)    0.437      0.186      0.384 / 0.210  197.2 / 441.1
r17    7,990   5,025   13-17  2.347 (2.197-2.521)    0.324      0.144      0.141 / 0.090  198.2 / 430.7
r18    7,990   5,025   13-17  2.344 (2.189-2.543)    0.353      0.163      0.588 / 0.222  198.2 / 430.7
=====  ======  ======  =====  =====================  =========  =========  =============  ==============

Times in ns, the builder's figures in ps; clock cells are the tree's
buffers and inverters.

Arrivals are those of ``make clock-report``: nominal (midway between early
and late) at each register's clock pin on sign-off's extraction. n/r: not
read. r17 failed the clock report's SRAM lead (0.141 ns, 0.3 ns needed),
which r18 mends.

Local skew (capture arrival minus launch arrival) on the worst paths:

=============================  =====================================  =========  ========
Run, check                     path                                   skew (ns)  slack
=============================  =====================================  =========  ========
r07, func setup, slow          ``first_issue[95]`` to window 1 code   -0.288     +0.036
r18, func setup, slow          lane 0 ``distance[9]`` to ``beyond``   -0.342     +0.062
r07, func hold, fast           window 1 ``early[2][1]`` to            +0.200     +0.057
                               ``early[5][1]``
r18, func hold, fast           window 0 ``lookahead[0][28]`` to       +0.145     +0.107
                               ``early[6][28]``
=============================  =====================================  =========  ========

Insertion delay fell by 0.27 ns and global skew by 0.12 ns at the slow corner,
and 2,337 clock buffers went. The tree is still two gate levels deep with a
0.74 ns trunk, and most of its skew comes from wires that the builder prices
below sign-off. The builder's estimates were not calibrated to the kit's via
resistance in this work; that is listed as open in the README.

Not checked
-----------

The breakdown of insertion delay was read on r07's layout only. Local skew
was read on the single worst path of each kind, not over the ten worst.
