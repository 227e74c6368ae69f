r23: global route overflow at the die margin and in the window logic
====================================================================

The global route of release 1.0 (the layout of r19 and r20) ended with 754
overflowing tracks, and the second route after the repair on global routes,
whose guides detailed routing follows, with 857. Detailed routing cleared
them. This run found where the overflow stands and why, and changed the
global route stage (commit e19a67e). That flow was built from the floorplan
with ``make route final THREADS=4``. Up to the clock tree its databases are
the same files, byte for byte, as those of the release build, so every
difference starts at global route. The build was made before a renamed
variable and a reworded comment in ``flow/global_route.tcl``, and the stage
rerun with the committed file wrote the same guide file, byte for byte.

Where the overflow stands
-------------------------

The router's congestion report of the release build lists 269 overflowing
gcell edges with the nets through each. Summed by area (the left half of
``r23_congestion.png``, drawn by ``scripts/congestion_map.py``), 613 of its
852 tracks lie in one column of gcells at the east edge of the die, beside
the east macro column of both strips, and 224 in the current frame's window
logic between the lane groups (x 600 to 850 um, y 1300 to 1500 um). Typical
entries:

.. code-block:: none

   violation type: Vertical congestion
           srcs: net:clknet_9_41__f_clk net:g_frame\[0\].u_line_buffer.g_macro\[3\].u_sram.read_data\[42\]
                 net:net26906 net:net26920 net:net34677 net:net37393 net:net38609 ...
           comment: capacity:24 usage:31 congestion:7
           bbox = (1929.6000, 2073.6000) - (1942.5600, 2080.8000) on Layer -
   violation type: Horizontal congestion
           srcs: net:_021528_ net:_022340_ ... net:clknet_0__002120_ net:g_frame\[0\].u_window.early\[0\]\[92\] ...
           comment: capacity:20 usage:22 congestion:2
           bbox = (770.4000, 1360.8000) - (777.6000, 1368.0000) on Layer -

The layer table of the first route:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          360743        170229           47.19%             0 /  9 / 628
   Metal3          628048        257157           40.95%             2 /  0 / 60
   Metal4          878780        366724           41.73%             0 /  2 / 38
   Metal5         1215772        377149           31.02%             1 /  0 / 28

East die margin. The east macros end at x 1932.32 um and the die at
1942.56 um, so the last gcell column (12.96 um wide) is mostly the 10 um
core margin. It holds no cells, and with the macros blocking Metal2 and
Metal4 it is the only vertical way past the strips at their east end apart
from the 100 um gap between the columns. Its gcells were given 24 tracks
and carried up to 31 nets. Of the 35 nets through the south strip's margin,
30 were made by repair, most of them two-pin nets between the inverters of
setup repair, which run from the capture registers at the channel's east end
(x 1780 to 1930 um, y 140 to 200 um) past the strip to y 460 to 920 um.
Three are read data nets, one is logic and one is a clock net. The north
margin carries the same kind of nets (29 of 31 from repair). The gcells were
short because the Metal2 adjustment of 0.65 applied there too, although it
reserves Metal2 for the pins of the cells in the rows. Detailed routing of 1.0 filled 62% of the Metal2 and 70% of the
Metal4 tracks in the south margin with no violation, against 35% of Metal2
that global route allowed.

Window logic. These figures come from a route of the release's clock tree
database at four threads. Its 123 overflowing gcells with cells hold 12.4
signal pins each against 8.8 over the core, at 67% cell area against 77%. The cells are
the operand multiplexers of the window (144 ``a22oi_1``), repair inverters
and buffers (70 ``inv_1``, 52 ``buf_1``, most of them rebuffering and fanout
trees on the window's early-column registers) and the registers themselves.
Of the 1,734 nets through these gcells, 850 are synthesis logic, 564 were
made by repair, 299 are window register outputs and 20 are clock nets, and
72% span 50 um or more (median 112 um), so the demand is mostly nets that
pass from the window to the lanes. Clock nets are a small part of both areas,
so keeping clock leaves off Metal2 was not tried. Detailed routing of 1.0
filled 32%, 55%, 61% and 63% of the Metal2 to Metal5 tracks in this area.

Run r07 (44 tracks) left its overflow in the middle band and none at the
channel mouths. Its databases are not kept, so its east margin was not
measured. Since r07 the placement stage repairs with 70% slew and 50%
capacitance margins (c556d3f, 8c88ded), and 749 of the 2,010 nets through
the overflowing gcells of that route are repair nets.

Change
------

Metal2 is now cut by 0.15, as Metal4, and by a further 0.55 over the core
less its placement blockages (the gaps between the macro columns). Over the
rows that leaves 5 of the 15 Metal2 tracks of a 7.2 um gcell, as the old
adjustment of 0.65 did, while the die margin and the gaps keep 85%. The
gaps must be left out: with the cut over the whole core, 47 tracks moved
into the south gap. The repair on global routes was guarded by a test that
compared a slack in seconds with a margin in nanoseconds, so it ran in every
build; it now runs without the test, and the route after it prints its layer
table too. The layout of 1.0 is unchanged up to the clock tree.

Results
-------

=========================================  =======================  =======================
Figure                                     1.0 (r19 layout)         r23
=========================================  =======================  =======================
overflow, first route (tracks)             754                      299
  Metal2 / Metal3 / Metal4 / Metal5        628 / 60 / 38 / 28       154 / 65 / 45 / 35
overflow, route after repair (tracks)      857                      179
  Metal2 / Metal3 / Metal4 / Metal5        not printed              59 / 64 / 26 / 30
  at the east die margin, from the report  613                      0
  in the window logic, from the report     224                      168
tightest gcell, share of capacity          113%                     114%
setup / hold at global route, slow         +0.324 / +0.278          +0.173 / +0.239
hold at global route, fast                 +0.098                   +0.088
global route time, two routes              5.95 s + 10.54 s         7.79 s + 12.49 s
detailed route time                        8.44 s                   15.92 s
violations after the first detailed pass   1,299                    1,277
router markers at the end                  0                        0
wire length (um)                           8,547,717                8,561,960
vias                                       1,130,062                1,128,620
setup, func slow (sign-off)                +0.062                   +0.060
hold, shift fast (sign-off)                +0.022                   +0.025
hold, func fast (sign-off)                 +0.107                   +0.105
=========================================  =======================  =======================

Times in ns unless marked. 1.0 was built at eight threads and r23 at four,
so router times differ by the threads too, and so does the router's result:
on the release's own clock tree database the first route gives 834 tracks at
four threads against 754 at eight.

Sign-off slack and design rules (``signoff run signoff/chebec_nlm.toml -j 3
--only slack,electrical``) on the r23 build:

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 384 s
   PASS  slack        42 of 42 items passed, 384 s
   figures: period_ns=6.25 setup_slack_ns=0.060092 hold_slack_ns=0.025429
   SIGNOFF PARTIAL chebec_nlm (not signed off): 2 passed; not run: lock, design, ...

=====  ======  ==================  ==================
Mode   Corner  1.0 setup / hold    r23 setup / hold
=====  ======  ==================  ==================
func   slow    +0.062 / +0.301     +0.060 / +0.304
func   typ     +1.860 / +0.185     +1.908 / +0.192
func   fast    +2.291 / +0.107     +2.319 / +0.105
shift  slow    +23.881 / +0.133    +23.558 / +0.137
shift  typ     +26.161 / +0.059    +25.910 / +0.062
shift  fast    +27.444 / +0.022    +27.284 / +0.025
=====  ======  ==================  ==================

The worst setup path is now ``u_sequencer.first_issue[95]`` to
``g_frame[1].u_window.cand_code[18]``, the kind that bound r07, in place of
lane 0's ``distance[9]`` to ``beyond``. The binding hold is still the removal
check from ``rst_n`` to ``u_reset_sync.stages[0]`` in shift mode. The final
stage's timing gave the same figures.

Trials not kept
---------------

Three trials aimed at the window logic. The first was routed and timed to
the final stage, the others were judged at global route.

==============================================  ===========  ===========  =========================================
Trial                                           first route  after        outcome
                                                                          repair
==============================================  ===========  ===========  =========================================
routability-driven global placement             85           102          final stage: setup +0.069, hold in
                                                                          shift mode -0.104 (slow), -0.048 (fast)
the same, placer aiming at 90% of capacity      105          203          stopped after global route, 66 tracks
                                                                          back at the east margin
Metal3 adjustment 0.45 (55% kept, as detailed   222          365          not routed further
routing filled in the window logic)
==============================================  ===========  ===========  =========================================

Routability-driven placement spread the window logic (wire length
8,754,192 um, 2.4% more) and left 102 tracks scattered over Metal3 and
Metal5. The clock of ``u_reset_sync.stages[0]`` then arrived 0.30 ns later
(2.69 against 2.39 ns at the slow corner), and the removal check from
``rst_n`` to that flip-flop in shift mode failed. That check is the binding
hold of 1.0 as well (+0.022 ns). No stage repairs it, because
the flow repairs hold in the functional mode only, where ``rst_n`` carries no
hold check. Any change of placement therefore puts it at risk, and a change
that spreads the window logic must wait for a repair of that path. More
rounds of congestion removal did not help: the router stopped after the same
26 rounds with a limit of 100.

Open
----

The change misses the setup bar: +0.060 ns at the slow corner against
+0.062 ns for 1.0. Global route does not end without overflow, since the
window logic keeps 168 tracks after repair at up to 114% of capacity, which
detailed routing clears. Spreading that logic needs a repair of the shift-mode reset
removal path first. Of sign-off only ``slack`` and ``electrical`` were run,
and of the project's own checks only the clock report, which ran with the
final stage (slow mean arrival 2.330 ns, skew 0.351 ns slow and 0.152 ns
fast, SRAM lead 0.548 ns slow and 0.190 ns fast, against 2.344, 0.353, 0.163,
0.588 and 0.222 for 1.0). The power check, the reset, scan and gating
checks, the views and the rest of sign-off (DRC, LVS, antennas, IR drop)
were not run on this build.

.. image:: r23_congestion.png
   :width: 400

Overflowing gcells of the route after repair, 1.0 on the left and r23 on the
right, over the two macro strips (orange: 1 to 3 tracks over, red: 4 or more).
