r35: trial of the 180 MHz grade with the settings of 1.1
========================================================

The grade's first build (``make grade-place`` and ``make grade-final`` of
commit 47d37b9, with ``flow/grade_180.tcl`` still empty, at eight threads)
synthesizes release 1.2's patched RTL at 5.555 ns and lays it out with every
setting of 1.1.

Synthesis and placement
-----------------------

============================  =================  =================
Figure                        1.2 at 6.25 ns     grade at 5.555 ns
============================  =================  =================
cells, macros included        123,595            126,579 (+2.4%)
area (um2), macros included   2,696,525          2,718,193 (+0.8%)
flip-flops                    16,904             16,904
synthesis slack estimate      -1.868 ns          -1.663 ns
============================  =================  =================

Synthesis at high effort was tried beside it and came out behind by its own
estimate (a miss of 0.56 ns against 0.43), so the grade keeps the default
effort. The placed design holds 66.5% of the core with repair cells, against
62% planned before them; every floorplan and scan check passes. Placed
timing, with ideal clocks and the flow's fitted wire estimates
(``make grade-paths-placed``), puts the window logic fed from the line
buffers' bus turn first (-0.910 ns, 20 stages, 286 um of wire delay share)
and the SRAM reads next (-0.627 ns with no clock lead yet), and the 200 worst
paths hold no other class. The placement stage read about 0.6 ns worse than
the routed block below, as it did in 1.1.

.. image:: r37_grade_placement.png
   :width: 240

The picture is the placement of r37, whose floorplan and placement settings
are those of this run with the select copies moved; it was reduced from the
flow's ``reports/placement.png`` with ImageMagick.

Routed, with the settings of 1.1
--------------------------------

The final stage read -0.295 ns at the slow corner (TNS -48.3 ns), with
hold at +0.103 ns at the fast corner in both modes. The worst paths by class
(``make grade-paths``)::

   sram_read      g_frame[*].u_line_buffer  logic depth  178  -0.296   1 stage   skew 0.451
   accumulator    u_accumulator             logic depth    7  -0.152  31 stages  4.566 ns of cells
   accumulator    u_accumulator             wire           5  -0.100  40 stages

   worst of each class (setup):
     sram_read             -0.2960
     sram_inputs            0.3779
     accumulator           -0.1523
     t4_window1_select     -0.0130
     t4_select_inputs       2.2743
     clock_gate_enable      0.2036

The SRAM clock led the mean register arrival by only 0.421 ns: the branch
aims at 0.5 ns on the tree's estimates, and the north strip's chain lost
0.08 ns once routed. The write side had 0.378 ns, repaired at 5.555 ns. The
accumulator's worst path runs from a lane's valid bit through four repeater
inverters and a five-operand sum in 31 stages; the repair on extracted wires
found no step that paid for itself with the cones kept as synthesis built
them, and it set the reads aside. The window-1 select was 0.013 ns short.

Fixes for the next run
----------------------

- The macro branch aims at 0.85 ns of lead, and the clock report fails
  below the grade's floor.
- The windows' select copies are placed at the mean position of their
  loads before the chains are stitched (finding T4 at its cause), since their
  inputs had 2.27 ns to spare.
- Setup repair may rebuild logic cones in the grade.
