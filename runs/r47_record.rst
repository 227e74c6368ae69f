r47: recorded figures of the one design
=======================================

The sign-off command wrote ``runs/signoff.csv`` from r46's layout, with the
checks that give the recorded figures, so that the release run's record
check compares against them::

   signoff run signoff/chebec_nlm.toml -j 5 --record --only lock,design,bench,size,slack,exceptions,power,constrained,routing,clocks,electrical,corners,parasitics,placement,sdc --out build/signoff/record

Every check it ran passed (15 passed, record not applicable). A first
start stopped at the design check, because ``design.json`` still named
``constraints/bist/func.sdc``; it was stopped, the name fixed (4b23f93) and
the run started again.

.. code-block:: none

   figures: bench_cycles_per_pixel=4.999 bench_latency_cycles=39 bench_selftest_from_ns=5534.4 bench_mbist_cycles=5129 bench_selftest_to_ns=37591 synth_cells=1.2545e+05 die_area_um2=4.9124e+06 core_area_um2=4.8178e+06 cell_area_um2=2.4303e+06 wire_length_um=8.543e+06 power_mw=179.68 period_ns=6.25 setup_slack_ns=0.42302 hold_slack_ns=0.10303 timed_endpoints=72979 exceptions=7 excepted_endpoints=20 max_delays_ns=9.25
   SIGNOFF PARTIAL chebec_nlm (not signed off): 15 passed; not applicable: record

The 18 rows of ``chebec_nlm`` are those that ``chebec_nlm_bist`` had from
r40's layout, value for value. The rows of ``chebec_nlm_bist``,
``chebec_nlm_frame_tlast`` and ``chebec_nlm_180``, configurations that main
no longer builds, left the file; they stay in their release commits.
