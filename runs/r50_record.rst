r50: recorded figures of the mended layout
==========================================

The sign-off command wrote ``runs/signoff.csv`` from r49's layout at
64b2487, with the checks that give the recorded figures, so that the
release run's record check compares against them::

   signoff run signoff/chebec_nlm.toml -j 5 --record --only lock,design,bench,size,slack,exceptions,power,constrained,routing,clocks,electrical,corners,parasitics,placement,sdc --out build/signoff/record

It took 18 minutes beside the project's own checks, and every check it ran
passed (15 passed, record not applicable):

.. code-block:: none

   figures: bench_cycles_per_pixel=4.999 bench_latency_cycles=39 bench_selftest_from_ns=5534.4 bench_mbist_cycles=5129 bench_selftest_to_ns=37591 synth_cells=1.2552e+05 die_area_um2=4.9124e+06 core_area_um2=4.8178e+06 cell_area_um2=2.4298e+06 wire_length_um=8.506e+06 power_mw=179.98 period_ns=6.25 setup_slack_ns=0.48759 hold_slack_ns=0.10361 timed_endpoints=72989 exceptions=7 excepted_endpoints=20 max_delays_ns=9.25
   SIGNOFF PARTIAL chebec_nlm (not signed off): 15 passed; not applicable: record

Seven of the 18 rows changed:

=========================  =============  =============
Figure                     2.0.1          r50
=========================  =============  =============
synth_cells                125,449        125,525
cell_area_um2              2,430,320      2,429,840
wire_length_um             8,543,030      8,505,950
power_mw                   179.678        179.983
setup_slack_ns             0.423          0.488
hold_slack_ns              0.1030         0.1036
timed_endpoints            72,979         72,989
=========================  =============  =============

An earlier ``--record`` run on the first layout of r49 (ef29674) failed its
``parasitics`` check, and the file it wrote was not kept.
