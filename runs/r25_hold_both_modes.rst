r25: hold in both modes
=======================

Run r25 rebuilds the layout of release 1.0 from its placement database with
the flow of commit 9eb956d, at three threads. The flow of release 1.0 rerun
the same way at three threads gave a final DEF identical to r19's, so every
difference below comes from the change. Trial r25a placed the shift scenes
ahead of every repair of the clock tree stage and was not committed.

Cause
-----

The worst hold check of release 1.0 is not a scan path. It is the removal
check of the reset synchronizer's first stage in the ``shift`` mode at the
fast corner, as r19's final timing lists it
(``final_paths_shift_fast_1p32V_m40C.rpt``)::

   min_delay/hold group asynchronous
   u_reset_sync.stages[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_2)    1.02    1.04    0.02 (MET)
   u_reset_sync.stages[1]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    1.00    1.42    0.42 (MET)

In the ``shift`` mode ``rst_n`` is driven by the tester and timed like a scan
input, with a minimum input delay of 0, and it reaches the first stage
through its port buffer alone. The ``func`` constraints cut hold from
``rst_n``, because the synchronizer handles removal in operation. The repair
stages timed ``func`` alone, so none of them saw this check.

Leaving the scan enable free under ``func`` would not have found it. The
release layout was timed in the router's timer on sign-off's extraction under
``constraints/func.sdc``, with the case analysis lifted:

===================================  ===========  ==========
Controls under ``func``              setup, slow  hold, fast
===================================  ===========  ==========
both held at 0                       +0.062       +0.107
``scan_en`` free                     +0.062       +0.107
``scan_en`` and ``test_mode`` free   -2.591       +0.107
===================================  ===========  ==========

The setup and hold checks at a scan flip-flop's scan data pin carry no
condition in the kit's Liberty, so the chains are already timed and
repaired at the 6.25 ns clock in ``func``. The worst ``func`` hold path is a
chain link (``lookahead[0][28]`` to ``early[6][28]/SCD``), and freeing
``scan_en`` changes nothing. Freeing ``test_mode`` as well opens the
synchronizer's bypass, so that ``rst_n`` reaches the registers' reset pins
under the 3.0 ns bound that ``func`` puts on it. Setup repair would then chase
-2.591 ns on pins that the shift mode gives a 40 ns clock with 10 ns of
tester delay, and the removal check would still be cut by the false path.

Fix
---

The clock tree stage and the repair stage on extracted wires now time the
``shift`` mode under ``constraints/shift.sdc`` as two scenes of its own
(``shift_slow`` and ``shift_fast``) beside ``func``'s two, and hold repair
works on all four. Setup in ``shift`` has over 23 ns of slack, so no setup
repair acts on it. Because naming the first mode drops its constraints,
``func`` is named before its constraints are read.

In the clock tree stage the scenes are added after setup repair. In trial
r25a they stood ahead of it, and setup repair then took 113 s instead of
54 s and built a different netlist. In the repair stage on extracted wires
they are added ahead of the repairs, with the extracted parasitics read for
them too, so that the nets which the repairs change get new estimates in
every scene. The global-route stage still times ``func`` alone. Both stages
now list ``constraints/shift.sdc`` among their inputs.

The hold margins are unchanged and now hold in both modes wherever the
shift scenes are timed:

===============================  ===================  ===========  ==============
Stage                            Setting              Margin (ns)  Modes
===============================  ===================  ===========  ==============
clock tree, placement estimates  ``hold_margin``      0.1          func and shift
global route, route estimates    ``hold_margin``      0.1          func
repair on extracted wires        ``eco_hold_margin``  0.05         func and shift
===============================  ===================  ===========  ==============

The repair on extracted wires also pads the ends that meet its margin
narrowly, so the routed block keeps about 0.1 ns at the fast corner in both
modes. The shift removal check was mended by one delay cell, which the clock
tree stage put between the ``rst_n`` port buffer and the first stage (a
``dlygate4sd2_1`` in the final netlist, 0.13 ns at the fast corner).

Results
-------

r19 figures are sign-off's. r25 figures are sign-off's slack check
(``signoff run --only slack``, 42 of 42 items pass), which equals the flow's
own final timing in all twelve places. r25a figures are the flow's own final
timing. Slack in ns, area is standard-cell area.

========================================  =================  =================  =================
Figure                                    r19                r25                r25a (trial)
========================================  =================  =================  =================
``func`` hold, slow                       +0.301             +0.295             +0.298
``func`` hold, typical                    +0.185             +0.186             +0.181
``func`` hold, fast                       +0.107             +0.104             +0.105
``shift`` hold, slow                      +0.133             +0.295             +0.298
``shift`` hold, typical                   +0.059             +0.186             +0.181
``shift`` hold, fast                      +0.022             +0.104             +0.105
``shift`` removal at ``stages[0]``, fast  +0.022             +0.145             +0.14
``func`` setup, slow                      +0.062             +0.068             +0.086
hold buffers, clock tree stage            131                130                128
hold buffers, global-route stage          155                164                113
hold buffers, repair on extracted wires   265                268                329
hold buffers, all                         551                562                570
standard-cell area (um2)                  3,298,846 (68.5%)  3,313,040 (68.8%)  3,304,957 (68.6%)
cells in the final DEF, fill left out     164,106            166,118            not read
global route overflow (tracks)            754                839                798
========================================  =================  =================  =================

Sign-off's lines for the ``shift`` mode at the fast corner, r25::

   removal/shift/fast_1p32V_m40C | 0.14545 ns (at least 0), rst_n to u_reset_sync.stages[0]$_DFF_PN0_/RESET_B
   hold/shift/fast_1p32V_m40C | 0.10437 ns (at least 0), g_frame[0].u_window.read_column[0]$_DFF_PP0_/Q to g_frame[0].u_window.early[1][99]$_DFFE_PP_/SCD

The change itself costs one delay cell. The rest of the difference follows
from the global routes. With one more end to repair, the clock tree stage
placed 130 hold buffers where r19 placed 131, and the global routes built on
that placement read +0.149 ns of setup at the slow corner where r19's read
+0.237 ns. The global-route stage's setup repair therefore went further: it
added 3,101 buffers, took out 1,097 and resized about 15,000 cells, where
r19's only resized 6,663. That accounts for most of the 14,194 um2 (0.43%)
of added area. Hold buffers rose by 11 in all, and setup at the slow corner
ended 6 ps better.

The clock report of r25 gives a skew of 0.327 ns at the slow corner and
0.154 ns at the fast one, and an SRAM lead of 0.574 and 0.211 ns (r19: 0.353,
0.163, 0.588 and 0.222).

Checks
------

The project's own checks pass on r25: ``route-check`` in both modes (no
router marker, no open net, hold +0.104 ns at the fast corner in each),
``reset-sim``, ``scan-sim`` through the eight chains, ``gated`` (97.5%) and
``topmetal2``. ``make equiv`` proves the repaired routed netlist equal to the
RTL in its two steps. The power check gives nearly the release's figures:

==============  ==============  ==============
Run             r19 (mW)        r25 (mW)
==============  ==============  ==============
workload        163.009         163.199
idle            8.524           8.535
spatial-only    89.925          90.031
==============  ==============  ==============

Of the sign-off command's checks, ``slack`` (42 of 42 items) and
``electrical`` (19 of 19) were run and pass. The clock report that
``make final`` runs passes. The hand-off views and sign-off's other checks,
routing, DRC, LVS and IR drop among them, were not run on r25. Trial r25a
was timed by the flow alone.
