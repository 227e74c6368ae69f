r19: whole sign-off with the release bars, release 1.0
======================================================

A clean checkout of commit 62de45c (RTL, constraints and flow of 9a5e6f3)
was built and judged by ``make signoff THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_FLAGS="--release -v"``: every layout stage to GDS, the project's own
checks (``clock-report route-check checks views``) and then ``signoff run
--release -v``. The layout equals that of run r18 (the final DEF is the same
file, byte for byte). The sign-off command refuses to record figures in a
release run, so ``runs/signoff.csv`` was written just before by ``--record``
over the checks that give figures, on a clean checkout of 9a5e6f3 built the
same way, and the release run's record check compared against it.

The verdict is SIGNOFF PASS with the release bars: 30 checks passed, and
frozen, rebuilt, levels and faults had nothing to judge.
Excerpt of the report:

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  size         2 of 2 items passed
   PASS  coverage     4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  lvs          10 of 10 items passed
   PASS  macros       7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2206 of 53397 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS chebec_nlm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Timing at sign-off (ns, setup / hold), no failing endpoint, TNS 0:

=====  ======  ===================
Mode   Corner  Setup / hold WNS
=====  ======  ===================
func   slow    +0.062 / +0.301
func   typ     +1.860 / +0.185
func   fast    +2.291 / +0.107
shift  slow    +23.881 / +0.133
shift  typ     +26.161 / +0.059
shift  fast    +27.444 / +0.022
=====  ======  ===================

Goals judged (``-v``): bench_cycles_per_pixel 4.999 (at most 5),
bench_latency_cycles 39 (at most 46), die_area_um2 4.9124e+06 (at most
4.9124e+06, that is 4,912,385 against 4,912,400 um2).

Static IR drop with ideal supplies at the TopMetal1 pins: 0.141% on VDD
and 0.130% on VSS. The sign-off command's power at the typical corner on
its own workload run is 201.4 mW, of which 9.5 mW in the SRAM macros and
46.4 mW in the clock network.

The project's own checks in the same run:

.. code-block:: none

   rtl: RESET X CHECK PASS
   netlist: RESET X CHECK PASS
   layout: RESET X CHECK PASS
   SCAN SHIFT PASS
   CLOCK GATING PASS
   TOPMETAL2 PASS
   POWER PASS
   views: 33 passed, 0 failed
   workload standard cells 163.009 mW, macros  9.491 mW, 385578 ns, activity on 100.0% of pins
   idle     standard cells   8.524 mW, macros  0.991 mW, 25091 ns, activity on 100.0% of pins
   spatial  standard cells  89.925 mW, macros  5.240 mW, 385553 ns, activity on 100.0% of pins
   idle     / workload   5.2% (limit 18%) pass
   spatial  / workload  55.2% (limit 65%) pass
   corner registers       min      mean       max      skew  sram_min  sram_max      lead
   slow       16904     2.189     2.344     2.543     0.353     1.600     1.757     0.588
   fast       16904     0.941     1.016     1.104     0.163     0.714     0.795     0.222
   PASS: 0 of the routed design checks failed
   PASS: 0 of the routed design checks failed

The sign-off command left the kit's extra DRC rules out of this release run,
as it does for releases over 10,000 cells, and did not check density. The
extra rules passed on the layout of r07. Run r20 repeated this run on the
flow whose final timing uses the sign-off timer. The routed picture (reduced to 600 pixels wide):

.. image:: r19_routed.png
   :width: 300
