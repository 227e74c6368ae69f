r22: estimates fitted to extraction, and a clock tree built for power
=====================================================================

Runs r22a to r22f, at four threads or fewer, on the RTL and placement of release
1.0 (the placed DEF equals r19's, byte for byte). r22a is the flow of 1.0
with the fitted estimates alone. r22b to r22f change the clock tree stage,
and r22f is the flow of this record.

Estimates fitted to extraction
------------------------------

The tree builder and every repair before routing priced wires by the
platform's values, which put 0.63 to 2.5 ohm on a micron of wire and 2 ohm
on a via. Sign-off's extraction prices each via cut at the kit's 20 ohm.
``scripts/wire_rc.py`` fits the extraction's own values: for every net of
the routed DEF of 1.0 it sums the routed length on each layer and counts
the vias on each cut layer, and takes the net's total capacitance and the
sum of its resistors from the slow-corner SPEF. A least-squares fit over
the 154,601 signal nets, and apart over the 10,157 clock nets, gives:

==========  ==============  ============  ==================  ==================  =================
Layer       platform R      fitted R      platform C          fitted C, signal    fitted C, clock
            (ohm/um)        (ohm/um)      (aF/um)             slow (aF/um)        slow (aF/um)
==========  ==============  ============  ==================  ==================  =================
Metal2      2.54            0.44          169                 140                 125
Metal3      1.54            0.44          183                 193                 149
Metal4      0.63            0.44          166                 181                 128
Metal5      0.68            0.44          86                  174                 135
Via1-Via4   2.0 ohm         20.0 ohm      n/a                 n/a                 n/a
==========  ==============  ============  ==================  ==================  =================

The resistance fit leaves 0.2% of each net's resistance unexplained, and the
fitted cut resistance comes out at the kit's 20 ohm on every via layer. The
capacitance fit is looser (15% mean error on signal nets, 9% on clock nets),
because coupling depends on the neighbours. Over all nets a micron of
routed signal wire carries 181 aF and a micron of clock wire 136 aF at the
slow corner, via pads included. ``flow/settings.tcl`` keeps these values at
nominal capacitance (the slow figures divided by 1.12), and
``flow/load_corners.tcl`` sets them for each corner, scaled as extraction
scales them, with the vias at ``cut_resistance``. The 1.0 flow gave both
corners the same capacitance.

``make clock-estimate`` times the same routed tree twice, on the estimates
and on the extracted SPEF, and compares every register's clock arrival
(nominal, midway between early and late, as ``make clock-report`` reads
them). At the slow corner:

=================  ==========  ==========  ==========  ===================================
Tree               estimates   spread,     spread,     estimate minus extraction, each
                               estimated   extracted   register: mean, deviation, range
=================  ==========  ==========  ==========  ===================================
1.0 (r19)          platform    0.242       0.353       +0.022, 0.054, -0.151 to +0.134
1.0 (r19)          fitted      0.394       0.353       +0.040, 0.045, -0.114 to +0.172
r22a               fitted      0.221       0.376       +0.036, 0.041, -0.110 to +0.136
r22f               fitted      0.340       0.436       +0.014, 0.043, -0.129 to +0.155
=================  ==========  ==========  ==========  ===================================

Times in ns. At the fast corner the platform's values read the 1.0 tree
0.145 ns late on average (deviation 0.024), the fitted ones 0.023 ns early
(0.022), and on r22f 0.050 ns early (0.024). The deviation on a single
register fell from 0.054 ns to between 0.036 and 0.045 ns, but a tree that
the builder balances still extracts 0.10 to 0.15 ns wider than it estimates, because the estimate takes Steiner lengths
and the router's detours differ from branch to branch.

After its repair, global route reads the worst setup path 0.28 to 0.41 ns
worse than extraction on the fitted values, where the platform's values
read it 0.41 ns better:

=====  ==========  ====================  ====================  =============  =======
Run    tree stage  global route, before  global route, after   extracted,     final
                   repair                repair                before ECO
=====  ==========  ====================  ====================  =============  =======
r19    +0.290      +0.237                +0.324                -0.081         +0.062
r22a   +0.285      -0.259                -0.093                +0.316         +0.316
r22b   +0.282      -0.240                -0.099                +0.178         +0.179
r22d   +0.243      -0.653                -0.089                +0.272         +0.272
r22f   +0.220      -0.421                -0.090                +0.294         +0.294
=====  ==========  ====================  ====================  =============  =======

Worst setup slack at the slow corner, ns. With the 0.15 ns setup margin of
1.0, r22b's repairs bought slack that the block does not need: it ended at
+0.179 ns with 2.1 mW more in logic and repair buffers than 1.0 (41.46 and
10.93 mW against 40.44 and 10.01). From r22d on, repair before routing
aims at no margin. The repair on extracted wires keeps its own margin of
0.05 ns, and had no setup path to repair.

Where the clock power went
--------------------------

The clock group of 1.0 (46.1 mW, workload, typical corner) was split by the
driver of each clock net, with the activity of the power check's workload
run:

================================================  ======  =========
Driver                                            cells   power (mW)
================================================  ======  =========
register and unit clock gates                     2,150   9.3
tree cells driving clock gates                    635     9.5
tree cells driving tree cells                     2,965   14.4
leaf cells driving flip-flops                     4,390   12.3
SRAM branch                                       16      0.6
================================================  ======  =========

Below each register gate the builder put an inverter and two or three leaf
inverters (3.4 cells a gate), because it aimed the leaves at a slew of
84 ps. In the typical library the flip-flops' clock power changes by 1% up
to a clock slew of 0.33 ns and by 4% at 0.64 ns, so the sharp edges bought
nothing. 2,115 of the 2,127 register gates drive 8 flip-flops or fewer,
which the fanout limit allows a gate to drive itself. Their flip-flops
span 102 um (width plus height) at the median and 198 um at the 75th
percentile. The placer had put the gates beside their enable logic, 49 um
from the middle of their flip-flops at the median and over 100 um for 462
of them.

Tree design
-----------

Register gates. Each register gate is moved to the middle of its
flip-flops. Where these span up to ``direct_gate_span`` (250 um), the
gate's clock net gets no tree cells and the gate drives its flip-flops
itself. In r22f that is 1,720 gates (81%), with slews of up to 0.52 ns at
the slow corner by the builder's report. The enable nets grow by the
distance moved, and repair before routing sees them. A span of 150 um
(r22b) took in 1,426 gates. One of 300 um (r22d) took in 90 more than
250 um, but their slow, load-dependent delays cost the builder 600 cells
above the gates where 250 um needed 528, and the clock group read 35.14 mW
(workload), more than at 250 um.

Leaves. The gates whose flip-flops spread further are clustered by the
builder, now aiming at 0.25 ns at the registers over clusters of up to
200 um, the 75th-percentile span, in place of 84 ps and 120 um.

Unit gates and trunk. 1.0 stood the 23 unit gates beside the clock pin, so
that each unit ran its own gated branch from the south edge to its
registers. The lanes' registers span most of the die's width (lane 7 from
x = 370 to 1916 um), and the two window units lie 1.1 and 1.4 mm north of
the pin, so these branches added up to about 37 mm of buffered wire side by
side. Each unit gate now stands at the middle of the register gates that
it drives, and the units share one ungated trunk from the pin. In the
workload every unit is enabled most of the time, so the shared trunk costs
nothing there, and idle power fell with the smaller tree (6.93 mW in r22f,
4.5% of full load, against 8.52 mW and 5.2%).

Balance. The builder balances the branches behind gates against the rest
of the tree, counting the delay of each gate. A gate that drives its
flip-flops directly has a delay that follows its load, 0.2 to 0.5 ns at the
slow corner, and the builder's own skew rose from 198 ps (1.0) to 290 ps.
The extracted spread of register arrivals rose from 0.353 to 0.436 ns at the
slow corner. Local skew (capture arrival minus launch arrival, nominal, on
sign-off's extraction) on the ten worst paths of the ``func`` mode:

==========================  ====================  ====================
Paths                       r19 (1.0)             r22f
==========================  ====================  ====================
setup, slow corner          -0.106 to +0.064      -0.218 to -0.045
                            (worst +0.062)        (worst +0.294)
hold, fast corner           +0.027 to +0.050      +0.054 to +0.086
                            (worst +0.107)        (worst +0.101)
==========================  ====================  ====================

Skew and slack in ns. Three SRAM read paths among r22f's ten worst setup
paths are left out of the range, since their +0.41 ns is the SRAM lead. The
worst setup path of 1.0 runs from lane 0's ``distance[9]`` to ``beyond``,
and that of r22f from the accumulator's ``tag_delay[9][2]`` to
``previous_pixel[25]``. The wider spread is left standing because no check
lacks margin for it. A skew limit of 0.5 ns in place of 0.25 ns on r22d's
settings (r22e, tree stage only) made 2,096 clock cells in place of 2,603,
but larger ones, and the clock group's estimate read 1.6 mW more, so the
limit stays. That estimate gives each clock net the workload activity of
the gate above it in r19 and prices the tree on the fitted estimates. It
read 1.0 and r22b within 4% of the power check.

Upper levels. The nets between tree cells toggle in every cycle in the
workload and carry 338 mm of r22f's 641 mm of clock wire, 95% of it on
Metal4 and Metal5, where the router already puts long nets, so no layer is
forced. After repair these nets get a rule of double spacing
(``create_ndr``, ``assign_ndr``). Extracted, it took their capacitance from
134 to 127 aF/um (r22b against r22c), about 0.4 mW, and raised global
route's overflow from 800 to 1,338 tracks, which detailed routing cleared
with no marker. Double width was not used, because the upper nets'
resistance limits nothing and width adds area capacitance.

SRAM branch. It stays as in 1.0, tapped from the tree by its measured
delay, and gives a lead of 0.406 ns at the slow corner, where 0.3 ns is
needed.

Results
-------

=====================================  ===============  ===============  ===============  ===============  ===============
Figure                                 r19 (1.0)        r22a             r22b             r22d             r22f
=====================================  ===============  ===============  ===============  ===============  ===============
register gates driving flip-flops      0                0                1,426            1,810            1,720
clock cells (buffers, inverters)       7,990            8,282            3,456            2,603            2,919
leaf cells                             5,025            5,146            2,461            1,884            2,042
clock wire, routed (mm)                732              n/r              647              636              641
slow: mean                             2.344            2.589            2.011            2.093            2.105
slow: min to max                       2.189 to 2.543   2.429 to 2.805   1.794 to 2.231   1.865 to 2.352   1.914 to 2.350
slow / fast skew                       0.353 / 0.163    0.376 / 0.206    0.437 / 0.266    0.487 / 0.319    0.436 / 0.251
SRAM lead, slow / fast                 0.588 / 0.222    0.927 / 0.367    0.449 / 0.148    0.419 / 0.147    0.406 / 0.128
setup, slow                            +0.062           +0.316           +0.179           +0.272           +0.294
hold, worst of modes and corners       +0.022           +0.035           +0.034           +0.079           +0.077
global route overflow (tracks)         754              1,074            800              1,208            1,259
clock group, workload (mW)             46.11            n/r              36.33            35.14            34.52
standard cells, workload (mW)          163.01           n/r              155.26           153.03           152.90
idle / spatial-only of full load       5.2% / 55.2%     n/r              4.7% / 54.7%     4.4% / 54.8%     4.5% / 54.5%
=====================================  ===============  ===============  ===============  ===============  ===============

Times in ns from ``make clock-report`` and the flow's final timing, which
equals sign-off's (r20). Clock cells, leaf cells and gates are the tree
stage's counts. Power is ``make power``: typical corner, routed SPEF, the
workload, idle and spatial-only bench runs on each layout's own netlist.
n/r: not run. r22c (r22f's tree with the 0.15 ns setup margin of 1.0)
reached +0.280 ns and +0.059 ns, and its power check was not run.

Sign-off's slack and electrical checks on r22f (``signoff run
signoff/chebec_nlm.toml -j 1 --only slack,electrical -D build=FOLDER``)
passed, 42 of 42 and 19 of 19 items::

   PASS  electrical   19 of 19 items passed, 925 s
   PASS  slack        42 of 42 items passed, 926 s
   figures: period_ns=6.25 setup_slack_ns=0.2942 hold_slack_ns=0.07695

The worst setup path is the accumulator's ``tag_delay[9][2]`` to
``previous_pixel[25]`` (+0.2942 ns, func, slow). The worst early check is
the removal of the reset synchronizer from ``rst_n`` in the ``shift`` mode
at the fast corner (+0.0770 ns), and the worst hold path
``s_prv_tdata[33]`` to ``u_previous_in.pin_pixels[21]`` (+0.0882 ns, fast).

Power
-----

The clock group of r22f reads 34.52 mW in the workload run, within the
release's 34.6 mW, against 46.11 mW in 1.0. The standard cells read
152.90 mW, which misses the release's 146.7 mW by 6.2 mW. From the power
check's report::

   r19   Sequential  6.4439e-02   Combinational  5.2455e-02   Clock  4.6112e-02
   r22f  Sequential  6.4294e-02   Combinational  5.4088e-02   Clock  3.4520e-02

By cell (workload, mW):

==========================================  ========  ========  =======
Cells                                       r19       r22f      change
==========================================  ========  ========  =======
clock tree cells                            36.25     17.52     -18.73
register clock gates                        9.08      16.14     +7.06
flip-flops                                  64.44     64.29     -0.15
repair buffers (``rebuffer``)               10.01     10.93     +0.92
other logic                                 40.44     40.98     +0.54
==========================================  ========  ========  =======

The gates now drive their flip-flops and wire, which moves that switching
from the tree cells to the gates. What is left of the clock group is the
gates' own power (8 mW, 3.7 uW a gate, which the tree cannot change) and the
upper levels (about 15 mW). The combinational group rose by 1.6 mW because
the repair before routing still buys slack that extraction does not need:
global route read r22f's worst path at -0.421 ns and repaired towards zero,
where extraction then read +0.294 ns, with 1,143 more repair buffers than
1.0. A global-route estimate that meets extraction on data paths, or a
repair before routing that stops short of it, is the next step towards the
standard-cell figure.

Not checked
-----------

The insertion delay was not broken down along the trunk, so the trunk's
share of r22f's 2.11 ns is not known. The spacing rule's effect rests on one
pair of runs (r22b and r22c differ in the direct span too). The fit of the
estimates comes from the 1.0 layout alone and was not repeated on r22f's.
Local skew was read with nominal arrivals, without derates, in the ``func``
mode only. The clock group's estimate of r22c and r22e is the project's
check only where the power check ran (r19, r22b, r22d, r22f). r22f ran every
stage from the floorplan on, with 1.0's synthesized netlist, and its placed
DEF again equals 1.0's. r22b to r22e skipped the placement stages, whose
settings they did not change. Runs at eight threads,
the whole sign-off, ``reset-sim``, ``scan-sim``, ``topmetal2`` and ``views``
were not run on this layout. ``gated`` (16,485 of 16,904 flip-flops behind
gates, 97.5%) and ``route-check`` (0 markers, no check failed) passed.
