r07 Whole sign-off of the routed block
======================================

The block of r06 run f (commit ``5bebcbd``, RTL ``6781f7e``) was built to GDS
with ``make final`` and judged by ``signoff run signoff/chebec_nlm.toml -j 5
--record``, in both modes and at every corner, with the machine otherwise
idle. An earlier whole run at ``-j 8`` beside a layout run was ended by the
machine's memory limit, and one more was stopped because a check target
rebuilt the layout under it; neither has a verdict.

The verdict is SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. The run took 2 h 36 min, most of it
in ``drc`` with the kit's extra rules (8,924 s). ``runs/signoff.csv`` was
written by this run's ``--record``. Excerpt of the report:

.. code-block:: none

   PASS  structure    7 of 7 items passed
   PASS  coverage     4 of 4 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2208 of 53127 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS chebec_nlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing at sign-off, worst over both modes (``func`` at 160 MHz, ``shift`` at
25 MHz) and the slow, typical and fast corners: setup +0.036 ns, hold
+0.057 ns, no failing endpoint, so TNS is 0 everywhere.

=====  ======  =========  ========
Mode   Corner  Setup WNS  Hold WNS
=====  ======  =========  ========
func   slow    +0.036     +0.298
func   typ     +1.856     +0.160
func   fast    +2.244     +0.057
shift  slow    +25.137    +0.200
shift  typ     +26.940    +0.110
shift  fast    +27.951    +0.057
=====  ======  =========  ========

The router's own figures on the same database:

=====  ======  =========  ========  =========  ========
Mode   Corner  Setup WNS  TNS       Hold WNS   Hold TNS
=====  ======  =========  ========  =========  ========
func   slow    +0.182     0         +0.307     0
func   fast    +2.254     0         +0.099     0
shift  slow    +25.318    0         +0.172     0
shift  fast    +27.945    0         +0.046     0
=====  ======  =========  ========  =========  ========

Static IR drop with ideal supplies at the TopMetal1 pins is 0.14% on VDD and
0.12% on VSS. Global route left 44 overflowing tracks in the middle band and
none at the channel mouths (97 and 150 nets cross the south and north mouths,
26% and 39% of their horizontal tracks); detailed routing ended with no
router marker and no open or short. Clock tree: 2.45 to 2.65 ns of insertion
delay and 198 ps of skew by the tree builder's count.

The project's own checks on the same build (``make checks clock-report``):

.. code-block:: none

   rtl: RESET X CHECK PASS / netlist: RESET X CHECK PASS / layout: RESET X CHECK PASS
   chain 0..7: length 2101 to 2102, 0 wrong bits; SCAN SHIFT PASS
   16395 of 16814 flip-flops behind sg13g2_slgcp_1, 97.5% (limit 90%); CLOCK GATING PASS
   DEF and GDS: 0 TopMetal2 shapes; TOPMETAL2 PASS
   parasitics extracted, chebec_nlm.spef
   workload standard cells 163.558 mW, macros  9.492 mW
   idle     standard cells   8.466 mW, macros  0.991 mW
   spatial  standard cells  90.297 mW, macros  5.240 mW
   idle     / workload   5.2% (limit 18%) pass
   spatial  / workload  55.2% (limit 65%) pass
   corner registers       min      mean       max      skew  sram_min  sram_max      lead
   slow       16814     2.251     2.426     2.689     0.438     1.791     2.050     0.376
   fast       16814     0.978     1.052     1.144     0.166     0.773     0.876     0.176

The power figures are at the typical corner with the activity of the bench's
workload, idle and spatial runs on the routed netlist, from a simulation
without cell delays, so glitch power is left out. The SDC sets no
clock-path transition limit, so the clock report measures no pin slew. The
macros' lead meets 0.3 ns at the slow corner, where the read path binds; at
the fast corner it is 0.176 ns, where the read path has over 2 ns of slack.

The routed picture (the final stage's picture, reduced to 600 pixels wide
with ImageMagick):

.. image:: r07_routed.png
   :width: 300
