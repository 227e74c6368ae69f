r27: the layout of release 1.1, checked
=======================================

Run r27 builds the flow of record r26 (r26g), with the lane scale stages
reset, from a clean checkout of commit 614907b at eight threads::

   make final THREADS=8
   make check route-check THREADS=8
   make checks views CHECK_THREADS=6 THREADS=8
   make equiv quiet-sim THREADS=8
   signoff run signoff/chebec_nlm.toml -j 5 --record --only <every check but drc and record> -v

Three faults showed up on the way, in builds of the same flow before the
last one. With one gate per enable, 49 register gates of 10 to 42 flip-flops
stood within the direct-drive span of record r22 and drove their flip-flops
without a tree, above Liberty's fanout limit of 8. The placement moved every
pipeline valid bit out of some scan slices, so that a chain ended on a line
buffer's bus turn, which loads unknown data after reset, and the layout's
reset simulation saw ``scan_out[5]`` unknown; every chain now ends on a valid
bit, taken from another slice where its own has none. And the sign-off
command's ``clocks`` check failed on the next build: 152 flip-flop clock
pins had up to 164.6 ps of slew at the typical corner, over its 150 ps::

   fail slew/func/typ_1p20V_25C: 164.58 ps (at most 150), g_lane[2].u_lane.scale_4[4]$_DFFE_PN0P_/CLK; 152 of 16904 pins over

All 152 were behind register gates of eight flip-flops that drove them
directly, at 146 to 165 ps, while the worst leaf buffer, aimed at 0.25 ns at
the slow corner, reached 148 ps. Every register gate holds eight flip-flops
or more, so no gate now drives its flip-flops without a tree, and the leaves
aim at 0.22 ns. The lane scale stages gained their reset after the
four-state spatial-only run failed on the first form of the change (record
r26). The figures below are those of the build after all four fixes.

Own checks
----------

All passed::

   PASS: 0 of the floorplan and scan checks failed
   PASS: 0 of the routed design checks failed            (func and shift)
   rtl: RESET X CHECK PASS / netlist: RESET X CHECK PASS / layout: RESET X CHECK PASS
   SCAN CHAINS PASS, SCAN SHIFT PASS                     (8 x 2,113 flip-flops)
   CLOCK GATING PASS                                     (16,485 of 16,904, 97.5%)
   cells: 159586 function (12 macros), 3100 spare (1550 spares, 1550 ties), 162686 in all
   utilization: 67.27% without spares, 68.01% with spares
   SPARE CELLS PASS
   TOPMETAL2 PASS
   workload standard cells 142.269 mW, macros  9.491 mW
   idle     standard cells   6.634 mW    idle    / workload   4.7% (limit 18%) pass
   spatial  standard cells  77.146 mW    spatial / workload  54.2% (limit 65%) pass
   views: 33 passed, 0 failed
   equivalence: passed
   BENCH PASS, QUIET PASS: previous-frame lane operands held for 61679 cycles

Timing
------

The final stage's timing, which equals sign-off's (r13), worst slack in ns:

======  ==============  ==============  ==============  ==============
Mode    setup, slow     hold, slow      hold, typical   hold, fast
======  ==============  ==============  ==============  ==============
func    +0.316          +0.315          +0.189          +0.103
shift   +24.622         +0.315          +0.189          +0.103
======  ==============  ==============  ==============  ==============

The window-1 select path of review finding T4, the worst path from the
sequencer's ``first_issue`` registers into window 1 in a one-corner timing
session on the slow SPEF, has +0.425 ns (``first_issue[95]`` to
``cand_patch[440]``), where 1.0's layout read the same way gives +0.074 ns.

Global route ended with 7 tracks over the adjusted capacity on the first
route and 12 after the repair, on edges with free tracks, and detailed
routing left no marker.

Clock
-----

``make clock-report``, nominal arrivals on sign-off's extraction, against
release 1.0 (r19):

==========================================  ===================  ===================
Figure                                      1.0 (r19)            1.1 (r27)
==========================================  ===================  ===================
mean arrival, slow (min to max)             2.344 (2.189-2.543)  2.559 (2.420-2.669)
global skew, slow / fast                    0.353 / 0.163        0.249 / 0.152
mean arrival, fast (min to max)             1.016 (0.941-1.104)  1.092 (1.006-1.158)
SRAM lead, slow / fast                      0.588 / 0.222        0.658 / 0.211
local skew, ten worst setup paths, slow     -0.106 to +0.064     +0.021 to +0.028
local skew, ten worst hold paths, fast      +0.027 to +0.050     +0.025 to +0.053
==========================================  ===================  ===================

Times in ns. Local skew is the capture arrival less the launch arrival. All
ten of 1.1's worst setup paths end in the accumulator's sums. The 1.0 column
was read with the same script on r19's build.

Power by the check's groups and the clock network by level, workload run,
typical corner (1.0 from record r21):

====================  ========  ========
Group or level        1.0 (mW)  1.1 (mW)
====================  ========  ========
sequential            64.439    61.655
combinational         52.455    52.208
clock group           46.112    28.408
total                 163.009   142.269
trunk                 2.640     1.571
unit gates            0.159     0.152
gated branch          12.426    2.306
register gates        9.123     1.333
leaf buffers          21.183    22.165
SRAM branch           0.579     0.880
flip-flop clock pins  29.397    27.732
====================  ========  ========

Standard-cell power by unit, the table of record r21 for 1.1, in mW:

=================  ==========  ==========  ========  ========  ===========  ===========
Unit               workload    workload    idle      idle      spatial      spatial
                   1.0         1.1         1.0       1.1       1.0          1.1
=================  ==========  ==========  ========  ========  ===========  ===========
lanes, summed      83.142      81.496      0.321     0.317     41.490       40.522
window 0           12.575      11.640      0.006     0.006     12.190       11.284
window 1           10.815      10.375      0.005     0.005     0.521        0.467
line buffer 0      0.886       0.930       0.049     0.048     0.886        0.929
line buffer 1      0.852       0.912       0.049     0.048     0.072        0.057
accumulator        5.229       5.117       0.040     0.038     3.831        3.818
normalizer         1.093       1.096       0.021     0.021     1.047        1.051
sequencer          1.603       1.585       0.719     0.709     1.420        1.423
stream front end   0.413       0.434       1.420     1.444     0.641        0.675
output stage       0.283       0.270       0.051     0.055     0.281        0.268
clock network      46.112      28.408      5.843     3.941     27.546       16.643
top-level glue     0.002       0.008       0.000     0.000     0.002        0.008
spare cells        n/a         0.000       n/a       0.000     n/a          0.000
total              163.009     142.269     8.524     6.634     89.925       77.146
=================  ==========  ==========  ========  ========  ===========  ===========

Each unit row holds the unit's flip-flops, so their clock pins, and its
logic; the clock network row holds the tree's cells and gates. The spare
cells draw leakage only, under 0.5 uW.

The clock network has 4,378 cells (10,156 in 1.0): 68 trunk cells, 23 unit
gates, 156 gated-branch cells, 364 register gates, 3,744 leaf buffers and 23
SRAM branch cells, on 720 mm of routed clock wire (741 mm in 1.0, traced the
same way). The leaves' faster edge (0.22 ns against r26g's 0.25 ns) and the
buffers that the gates of eight flip-flops now need raise the leaf buffers'
internal power (8.27 against 3.33 mW in r26g), which is where the clock
group rose from r26g's 24.95 mW. Synthesis gives 123,592 cells with the macros (124,718 in 1.0).

Sign-off checks
---------------

``signoff run --record --only`` with every check but ``drc`` and
``record`` (``-j 5``, 23 minutes, nothing else on the machine)::

   SIGNOFF PARTIAL chebec_nlm (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

Lines from the report:

====================================================================  ==========================
Item                                                                  Figure
====================================================================  ==========================
``slack`` setup, func, slow                                           +0.316 ns
``slack`` hold, func and shift, fast                                  +0.103 ns
``clocks`` slew at the registers, typical (at most 150 ps)            139.9 ps, 0 pins over
``clocks`` port register skew, func, slow (at most 0.5 ns)            0.101 ns
``ir`` VDD / VSS (at most 3%)                                         0.106% / 0.126%
``power`` workload, macros included                                   178.8 mW (1.0: 201.4)
``rtl`` registers proved / left to random runs                        14,698 / 2,206
``coverage`` lines, branches                                          100%, 100%
``mutants`` all, control                                              30 of 30, 20 of 20
``bench`` cycles per pixel, latency                                   4.999, 39
``size`` synthesized cells                                            123,580
``placement`` utilization                                             68.0%
``routing`` router violations, wire                                   0, 7.94 m
====================================================================  ==========================

The same run wrote ``runs/signoff.csv``. Its timed endpoints fell from
74,119 to 71,393 because the 387 clock gates carry fewer gating checks than
the 2,150 of 1.0. The record of 1.0 held 73,735, a row left from the layout
of r07 by the run that renewed the others (62de45c), whose list of checks
did not include the one that counts endpoints; the layout of 9a5e6f3, with
90 more flip-flops, has 74,119. The build before this one failed ``clocks``
as told above, and passed the other 27 checks.

The test command ran on a clean clone of commit 58809d6 with an empty home,
as CI runs it (``.ci/run``, 18 minutes)::

   ci: 10 passed, 0 failed

Not checked
-----------

The sign-off command's ``drc`` check was left out of this run, and the
kit's extra DRC rules have not run on the 1.1 layout. The whole sign-off
runs of release 1.1 are still to be made.
