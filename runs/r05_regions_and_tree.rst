r05 Line buffer regions and a tree built without fences
========================================================

The run before this one (column gap 60 um, no diodes placed ahead of global
route, Metal2 to Metal5, an own clock branch to the macros) still overflowed by
500 tracks and missed setup by 0.43 ns at global route, on an SRAM read of the
north strip, whose macros were clocked 0.16 ns after the mean register arrival.

Three causes were found in turn, each from the congestion report's nets and
the placement by unit.

1. A wider column gap (100 um) and channel (80 um) alone made it far worse
   (15,323 tracks). The window logic had moved into the channels, and its
   patches to the lanes then crossed the strips through the gap. Each strip's
   line buffer logic is now held by a region to its channel and to the zone
   along the inner row's pins.
2. The regions are exclusive, so the tree builder's buffers and the repair
   buffers could not stand in the lanes or channels that they serve. The
   tree spanned the region edges (2.67 to 4.79 ns of latency, 2.1 ns of skew)
   and lane paths missed by 0.93 ns. The regions are now released once the
   placement is legal, before the tree.
3. The macros' clock branch took its tap from an estimate that left out the
   chain's own load on the tap. Each choice is now measured after it is built,
   and the branch from the root is kept when no tap holds the lead.

=========================  ==============  =============  ============  =============
Figure                     gap 60 um       gap 100 um     + regions     + released
=========================  ==============  =============  ============  =============
overflow (tracks)          500             15,323         4,496         66
tree latency (ns)          2.57 to 3.03    2.58 to 3.06   2.67 to 4.79  2.49 to 2.68
tree skew (ns)             0.463           0.483          2.115         0.190
SRAM lead, north (ns)      -0.16           +0.65          +0.48         +0.31
SRAM lead, south (ns)      +0.33           +0.71          +0.54         +0.52
WNS after tree (ns)        -0.263          -0.399         -0.927        +0.244
WNS at global route (ns)   -0.426          -4.771         -1.652        +0.089
TNS at global route (ns)   -105.6          -98.3          -100.9        0
hold at global route (ns)  +0.195          +0.158         +0.082        +0.001
fast hold (ns)             +0.059          +0.077         +0.033        +0.021
=========================  ==============  =============  ============  =============

Figures are from the router's timer on global-route parasitics, slow corner
unless marked fast. The last column is the run that went on to detailed
routing. Its 66 remaining tracks lie in the middle band (x 400 to 800 um,
y 1200 to 1500 um), on window nets, with the tightest gcell at 113%.
Utilization after the tree and repair is 68%.

Detailed route, final views
---------------------------

Detailed routing on Metal2 to Metal5 finished with no router marker and no
open or shorted net. The router found 355 antenna violations at the end of
its route and cured them with jumpers; the 7 diodes placed after global route
stay. Fill cells without decap were added. Timing on extracted wires
(``make final``, ``make route-check``):

=====  ======  =========  ========  =========  ========
Mode   Corner  Setup WNS  TNS       Hold WNS   Hold TNS
=====  ======  =========  ========  =========  ========
func   slow    +0.071     0         +0.029     0
func   fast    +2.228     0         +0.023     0
shift  slow    +24.894    0         +0.086     0
shift  fast    +27.742    0         +0.013     0
=====  ======  =========  ========  =========  ========

Clock arrivals on extracted wires (``make clock-report``), registers apart from
the macros:

.. code-block:: none

   corner registers       min      mean       max      skew  sram_min  sram_max      lead
   slow       16782     2.241     2.423     2.653     0.411     1.859     2.107     0.316
   fast       16782     1.004     1.077     1.163     0.159     0.833     0.943     0.134

The routed picture is ``r05_routed.png`` (the final stage's picture, reduced to
600 pixels wide with ImageMagick). Metal5, drawn last, covers most of the
core.

.. image:: r05_routed.png
   :width: 300
