r28: power recovery by sizing down, a trial on the 1.1 layout
=============================================================

Item 3 of release 1.1 asks for power back from cells that repair upsized or
buffered on paths that now have slack. Run r28 measures what the timer's
power recovery (``repair_timing -recover_power``, which sizes cells down on
paths with setup slack) would take back from the routed 1.1 block. It ran on
the build of run r27 (a clean checkout of 614907b, whose layout is that of
the current main line), after ``make power``, with the target of this
commit's Makefile::

   make power-recovery-trial THREADS=4 RECOVERY_MARGIN=<margin>

``scripts/power_recovery_trial.tcl`` loads the routed block at the slow and
fast corners on its extracted wires, runs the recovery with the given setup
margin, times it again and writes a DEF with the new sizes, which
``scripts/power.tcl`` prices on the same three activity files as ``make
power``. The wires are not routed again, so the figures leave out what new
pin shapes would change; the typical corner's hold and the shift mode were
not timed. The flow does not run the step.

Results
-------

Slack in ns, slow corner setup and fast corner hold (func mode); power of
the standard cells from ``make power``'s script, typical corner:

=================  ===========  ===========  ==============  ==============  =========  =========
Setup margin       setup WNS    hold WNS     cells resized   cell area um2   workload   spatial
=================  ===========  ===========  ==============  ==============  =========  =========
r27, no recovery   +0.315       +0.103       0               0               142.269    77.146
0                  +0.006       +0.103       9,828           -29,277         140.319    76.165
0.03               +0.040       +0.103       9,737           n/a             140.319    n/a
0.05               +0.072       +0.103       8,686           -25,848         140.529    76.272
0.06, 0.07, 0.1    +0.315       +0.103       0               0               142.269    n/a
=================  ===========  ===========  ==============  ==============  =========  =========

The rows of 0.03, 0.07 and 0.1 come from the same commands run by hand
before the target was written (area and spatial power not printed). Idle power stayed at 6.63 mW
in each trial.

Almost all the changes go one size down: at a margin of 0.05 ns, 2,162
``inv_2`` to ``inv_1``, 1,674 ``buf_2`` to ``buf_1``, 1,180 scan flip-flops
``sdfrbpq_2`` to ``sdfrbpq_1``, then two-input gates. No cell was removed.

At a margin of 0.06 ns and more the step changed no cell at all, where 0.05
changed 8,686, so the margin does not trade slack for power gradually here.

Decision
--------

The most that the step takes back is 1.95 mW (1.4% of the workload's
standard-cell power), and it spends the setup slack that the 1.1 clock tree
gained, down to +0.006 ns. Keeping the 1.0 bar of +0.062 ns (margin 0.05)
leaves 1.74 mW (1.2%) for 0.24 ns of slack. Release 1.1 gives no margin away
and already meets its power goals (142.27 mW against 146.7), so the flow does
not run the step; it stays a candidate for a later release, where it would
run before detailed routing so that the router wires the new sizes.
