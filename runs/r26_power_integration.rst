r26: one clock gate per enable, and the 1.1 flow put together
==============================================================

Runs r26a to r26h build the whole block from synthesis, at four or six
threads, to find the flow of release 1.1. They put together the changes of
records r21 to r25 with two of their own: synthesis gives each enable a
single clock gate, and the lanes' scale registers load only when the scale
changes. Power is the project's own check (``make power``: typical corner,
the bench's workload, idle and spatial-only runs, from a defined start),
timing is the final stage's, which equals sign-off's (r13), and the clock
figures are those of ``make clock-report``.

One gate per enable
-------------------

Record r21 put 9.1 mW of the clock group in the 2,127 register clock gates,
7.8 mW of it their latches' internal power, which they draw in every cycle
that the clock reaches them, open or shut. Synthesis had split each enable
into gates of about eight flip-flops, the fanout that the gate's drive
allows, so that a lane's 638 gated flip-flops took 85 gates for ten enables::

   [SEQ-011] module nlm_lane: 85 clock gates for 638 bits, of which 0 keep a multiplexer

An upper bound on the bits behind a gate changes nothing alone, because
synthesis then still counts the gate as driving its flip-flops without a
tree. With the tree's buffers counted as free and a weight on power, it
gives each enable one gate and leaves the fan-out to the clock tree::

   [SEQ-011] module nlm_lane: 9 clock gates for 638 bits, of which 0 keep a multiplexer

The netlist then holds 387 gates (337 for the enables of 1.0, 50 for the
lanes' new scale enables) instead of 2,150, the same 16,904 flip-flops and the
same share behind gates, and 2.2% less cell area before layout. The tool
options are in ``tools/synth.tcl`` and ``tools/README.rst``.

The lanes' scale stages (``scale_2`` to ``scale_6``) are the other change,
from r21's list of registers clocked without new data. Each now loads only
where its input differs from what it holds, so its values and the lane's
function are unchanged and its gate stays shut within a frame
(specification, RTL freeze). The bench passes with full coverage and the
mutants are caught on that RTL (``signoff run --only
lock,design,bench,coverage,mutants``). The trials below ran this first form,
in which the scale stages had no reset. The four-state spatial-only run of
``make quiet-sim`` later failed on it with 2,848 wrong pixels: a stage that
holds X compares to X and never loads. The stages are now reset, and the
flow of r26g was built again with that RTL in record r27.

Trials
------

=====  ==========================================  ========  =====  =====  =======  ==========  ========  ==========
Run    flow                                        workload  idle   clock  setup    hold        overflow  skew slow
                                                   (mW)      (%)    group  slow     fast        first /   / fast
                                                                    (mW)   (ns)     (ns)        after     (ns)
=====  ==========================================  ========  =====  =====  =======  ==========  ========  ==========
r19    release 1.0                                 163.009   5.2    46.11  +0.062   +0.022      754 /     0.353 /
                                                                                                857       0.163
r26a   1.0's flow, one gate per enable, scale      141.669   4.9    29.39  +0.100   +0.106      8 / 5     n/r
       stages
r26b   r26a with the changes of r21, r23, r24,     142.569   5.4    30.18  +0.073   +0.104      7 / 8     0.465 /
       r25 (spares, hold in both modes)                                                                   0.157
r26c   r26b with the clock tree of r22             138.969   4.6    24.91  +0.172   +0.104      43 / 48   0.340 /
                                                                                                          0.208
r26d   r26b, routability-driven placement          n/r       n/r    n/r    +0.055   +0.103      4 / 4     0.274 /
                                                                                                          0.155
r26e   r26c, routability-driven placement          n/r       n/r    n/r    +0.141   +0.104      57 / 72   0.563 /
                                                                                                          0.357
r26f   r26e without the clock spacing rule         140.569   4.6    24.98  +0.193   +0.100      1 / 7     0.488 /
                                                                                                          0.299
r26g   r26f, route after repair incremental        140.619   4.6    24.95  +0.208   +0.098      1 / 2     0.481 /
                                                                                                          0.312
r26h   r26g without routability-driven placement   n/r       n/r    n/r    +0.139   +0.100      9 / 12    0.354 /
                                                                                                          0.172
=====  ==========================================  ========  =====  =====  =======  ==========  ========  ==========

Hold is the worst of both modes at the fast corner. Overflow is the global
route's, in tracks, before and after the repair on global routes. n/r: not
run. r26a ran at four threads, the others at six; r19 at eight.

The single gate per enable took the clock group from 46.1 to 29.4 mW alone
(r26a), and the tree of r22 (calibrated estimates, register gates amid their
flip-flops, unit gates at their units) took it to 24.9 mW on the same
netlist (r26c). The spacing rule on the tree's upper levels saved nothing
measurable there (24.91 against 24.98 mW, r26c against r26f, which also
differ in placement), while it raised the overflow from 7 to 72 tracks
(r26f against r26e), so it was taken out. Routability-driven placement took
the first route from 9 to 1 track (r26h against r26g) for about 1.6 mW of
logic power (r26c against r26f). Routing again only the nets that the repair
changes left 2 tracks after the repair instead of 7 (r26g against r26f),
each on an edge that still has free tracks by the router's own count::

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

r26g is the flow of release 1.1. No trial reached a global route with no
overflow.

Where the power went
--------------------

Clock network by level, workload run, typical corner (r21 for 1.0):

====================  ======  ========  ======  ========  ========  ======  ========
Level                 cells   total     wire    wire      cells     total   wire
                      1.0     1.0 (mW)  1.0     1.0 (mm)  r26g      r26g    r26g
                                        (pF)                        (mW)    (mm)
====================  ======  ========  ======  ========  ========  ======  ========
trunk                 165     2.640     3.87    33.3      48        1.785   30.2
unit gates            23      0.159     0.05    0.4       23        0.152   0.6
gated branch          746     12.426    16.23   135.5     189       2.716   33.3
register gates        2,127   9.123     2.36    17.8      364       1.544   20.1
leaf buffers          7,079   21.183    66.01   549.4     3,636     18.138  649.5
flip-flop clock pins  16,904  29.397    n/a     n/a       16,904    27.764  n/a
SRAM branch           16      0.579     0.61    5.1       17        0.616   5.5
====================  ======  ========  ======  ========  ========  ======  ========

The report's groups, workload run, in mW:

=============  =======  =======
Group          1.0      r26g
=============  =======  =======
sequential     64.439   62.526
combinational  52.455   53.142
clock          46.112   24.952
macros         9.491    9.491
=============  =======  =======

The gated branch shrank with the register gates it has to reach, and the
gates' own power fell with their number. The trees below the gates are now
the leaf buffers, with more wire (650 against 549 mm), because each gate's
flip-flops are spread further than eight of them were. Outside the clock
network no unit moved by more than 0.9 mW (window 0, 12.58 to 11.72 mW),
and the lanes' 83.3 mW is unchanged. The global skew grew from 0.353 to 0.481 ns at the slow corner,
because the gates' subtrees are deeper and of unequal size, and every setup
and hold check still keeps its margin.

Not checked
-----------

The trials were not run at eight threads, and their own checks other than
power and the clock report, and sign-off's checks, were not run on them.
r26d, r26e and r26h were judged on overflow and timing alone. The power cost
of routability-driven placement rests on one pair of runs that also differ in
the spacing rule. Record r27 builds r26g's flow from a clean checkout at
eight threads and checks it.
