r24: spare cells for metal-only changes
=======================================

The release layout gained 155 groups of spare cells (``flow/spares.tcl``,
rule and names in the integration notes, Spare cells). The run started
from the release databases up to the power grid (flow of 7430dcc), so
synthesis, floorplan, scan replacement, pins and grid are the release's,
and ran global placement to the final views with 2 threads (4 in
detailed routing). A control run of the release flow at the same thread
count gave placement figures equal to the release's to the picosecond, so
the release run r19 stands for the layout without spares below.

Placement of the groups
-----------------------

The first version dropped each group movable onto its target point and left
it to the legalizer. That cost the placement stage its slack:

.. code-block:: none

   worst setup slack -1.228 ns
   total negative setup slack -110.418 ns
   sram_inputs          -1.128 ns  g_frame[0].u_line_buffer.read_active$_DFF_PP0_/Q -> ...g_macro[1].u_sram.u_macro/A_MEN

Two causes were found. Groups that landed in the placement blockage of a
macro channel were moved by up to 910 um into the middle band, and groups
beside the SRAM strips pushed the line buffers' drivers away from the macro
pins. Three trials on the release's global placement followed, each taken
through the placement stage:

==========================================================  ============  ==============
Trial                                                       WNS (ns)      TNS (ns)
==========================================================  ============  ==============
release, no spares (r19, and control run)                   +0.077        0
groups movable at their points                              -1.228        -110.418
groups fixed on legal sites, nearest to their points        -0.386        -4.156
fixed, incremental global placement around them             -0.842        -38.045
fixed, least crowded spot, outside the SRAM strips          -0.007        -0.015
==========================================================  ============  ==============

The last one is the flow: every group is fixed on legal sites that clear the
strips (with halo and pin zone), the channel blockages, the fixed capture
registers and the region edges, in the spot of least placed cell area
within reach of its point. The legalizer then places the function's cells
around the groups, and no later step can move them. A fixed group that
straddled a lane region's edge had first failed the legalizer's region
check (``DPL-0008``, 54 cells), which the region test of the spot mends.

The SRAM strips therefore hold no spares, and their rows lie up to 621 um
from a spare, against 282 um in the rest of the array.

Results
-------

Slack is from the flow's final timing and equals sign-off's (``slack``
below). Cells and area count every instance but fill, so the cell count is
larger than synthesis's.

===================================  ===================  ====================
Figure                               r19, without spares  r24, with spares
===================================  ===================  ====================
function cells                       164,106              164,334
spare and tie cells                  0                    1,550 and 1,550
cell area                            3,298,846 um2        3,294,212 um2
                                                          + 35,716 um2 spares
utilization                          68.47%               68.38%, 69.12% with
                                                          spares
setup, func slow                     +0.062 ns            +0.046 ns
hold, shift fast                     +0.022 ns            +0.033 ns
hold, func fast                      +0.107 ns            +0.099 ns
global route overflow                754 tracks           840 tracks
router markers                       0                    0
registers on the clock tree          16,904               16,904
skew, slow / fast                    0.353 / 0.163 ns     0.415 / 0.184 ns
SRAM clock lead, slow / fast         0.588 / 0.222 ns     0.576 / 0.205 ns
flip-flops behind clock gates        16,485 of 16,904     16,485 of 16,904,
                                                          155 spares apart
scan chains                          8 x 2,113            8 x 2,113
power, workload (own check)          163.009 mW           162.449 mW
power, idle / spatial-only           8.524 / 89.925 mW    8.435 / 89.300 mW
===================================  ===================  ====================

The spare check in every stage's database (``make spares``):

.. code-block:: none

   7_clock_tree: since 6_detail_place.positions: 0 spares gone, 0 moved, farthest 0.00 um (limit 0.0 um) SPARE CELLS PASS
   10_eco: since 9_detail_route.positions: 0 spares gone, 0 moved, farthest 0.00 um (limit 0.0 um) SPARE CELLS PASS
   reach mux2    155 cells, farthest point 282 um in the array, 615 um in the SRAM strips
   utilization: 68.38% without spares, 69.12% with spares

Checks run
----------

On the r24 build: ``make check``, ``make route-check`` (both modes),
every target of ``make checks`` (reset-sim, scan-sim, gated, topmetal2,
spares and power, the last with one thread), ``make views`` (33 of
33), ``make equiv`` and the sign-off command with ``--only
slack,electrical,design,lvs,structure,equiv,antenna,placement,constrained,clocks``.

The equivalence of the layout with synthesis first ended without an answer,
because a spare register has no partner:

.. code-block:: none

   layout: Verdict: INCONCLUSIVE (exit 2): guess register spare_dfrbp_10 of the candidate has no partner

The tool script now leaves the spares out of the compared copy of the
layout netlist, and only while all their pins are on spare tie nets. Both
jobs then passed. The sign-off command's own ``equiv`` passed without any
change.

Each new or changed check was seen to fail on a bad input: the spare check
on the placed database with a spare flip-flop's clock moved onto ``clk``,
one spare deleted, one moved by 0.48 um and one gate without
``dont_touch`` (nine failures), and on a database without spares; the
gating check on a netlist with a spare clocked from ``clk``; the scan check
on a DEF with a spare flip-flop renamed; and the equivalence script on a
netlist with a spare input on ``clk``. The database itself refused two of
these edits until ``dont_touch`` and the fixed status were lifted
(``ODB-0372``, ``ODB-0359``), which is the protection the flow relies on.

The sign-off groups, with their own output folder on the r24 build:

.. code-block:: none

   PASS  design       14 of 14 items passed, 1 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  electrical   19 of 19 items passed, 424 s
   PASS  slack        42 of 42 items passed, 428 s
   PASS  constrained  19 of 19 items passed, 858 s
   PASS  clocks       10 of 10 items passed, 858 s
   PASS  lvs          10 of 10 items passed, 1138 s
   figures: ... cell_area_um2=2.4797e+06 period_ns=6.25 setup_slack_ns=0.046364 hold_slack_ns=0.032912 timed_endpoints=74119

The spare flip-flops have no clock, and the timer lists their clock pins as
unclocked, but they hold no timed endpoint, so ``constrained`` and the
flow's check of unconstrained endpoints both pass.

Not run: the whole sign-off, ``rtl``, ``drc``, ``gatesim`` and the other
sign-off checks, and ``make model-check``, ``quiet-sim`` and the bench,
whose RTL is unchanged. The power check does not yet report the spares
apart, so their share of the power figures, leakage alone since their
inputs are constant, is inside the standard-cell figure and was not
measured. Each power figure moved by less than 0.7%.
