r30: whole sign-off with the release bars, release 1.1
======================================================

A clean checkout of commit b3efa82 was built and judged, alone on the
machine, by one command::

   make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release -v"

It built every layout stage from synthesis to GDS, ran the project's own
checks (``clock-report route-check checks views``) and then ``signoff run
--release -v``, in 62 min 21 s. The final DEF is the same file, byte for
byte, as those of runs r27 and r29 (sha256 62d2acff...), so this is the
layout of r29's full rule deck. ``runs/signoff.csv`` is the file that r27
wrote and r29 wrote again, equal, by ``--record`` on this layout; the
release run's ``record`` check compared its 15 figures against it, all
within their tolerances.

The verdict is SIGNOFF PASS with the release bars: 30 checks passed, and
frozen, rebuilt, levels and faults had nothing to judge. Excerpt of the
report:

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  size         2 of 2 items passed
   PASS  coverage     4 of 4 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2206 of 53397 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS chebec_nlm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules that this run leaves out ran on the same layout in r29 (862
rules, no marker).

Timing at sign-off (ns, setup / hold), no failing endpoint, TNS 0:

=====  ======  ===================
Mode   Corner  Setup / hold WNS
=====  ======  ===================
func   slow    +0.316 / +0.315
func   typ     +2.022 / +0.189
func   fast    +2.362 / +0.103
shift  slow    +24.622 / +0.315
shift  typ     +26.634 / +0.189
shift  fast    +27.769 / +0.103
=====  ======  ===================

Goals judged (``-v``): bench_cycles_per_pixel 4.999 (at most 5),
bench_latency_cycles 39 (at most 46), die_area_um2 4.9124e+06 (at most
4.9124e+06). Clock: latency 2.558 ns and skew 0.249 ns at the slow corner,
slew at the registers 139.9 ps at most. Static IR drop with ideal supplies
at the TopMetal1 pins: 0.126% on the worse rail. The command's power at the
typical corner on its own workload run is 178.8 mW, of which 9.5 mW in the
SRAM macros and 28.4 mW in the clock network (1.0, r19: 201.4 and 46.4).

The project's own checks in the same run:

.. code-block:: none

   rtl: RESET X CHECK PASS
   netlist: RESET X CHECK PASS
   layout: RESET X CHECK PASS
   SCAN CHAINS PASS
   SCAN SHIFT PASS
   CLOCK GATING PASS
   TOPMETAL2 PASS
   cells: 159586 function (12 macros), 3100 spare (1550 spares, 1550 ties), 162686 in all
   utilization: 67.27% without spares, 68.01% with spares
   SPARE CELLS PASS
   workload standard cells 142.269 mW, macros  9.491 mW, 385578 ns, activity on 100.0% of pins
   idle     standard cells   6.634 mW, macros  0.991 mW, 25091 ns, activity on 100.0% of pins
   spatial  standard cells  77.146 mW, macros  5.240 mW, 385553 ns, activity on 100.0% of pins
   idle     / workload   4.7% (limit 18%) pass
   spatial  / workload  54.2% (limit 65%) pass
   workload clock network: 4378 cells 28.408 mW, clock group of the report 28.408 mW pass
   POWER PASS
   views: 33 passed, 0 failed
   corner registers       min      mean       max      skew  sram_min  sram_max      lead
   slow       16904     2.420     2.559     2.669     0.249     1.635     1.901     0.658
   fast       16904     1.006     1.092     1.158     0.152     0.722     0.881     0.211
   PASS: 0 of the routed design checks failed   (func)
   PASS: 0 of the routed design checks failed   (shift)

The workload's power by group (own check, typical corner, mW): sequential
61.655, combinational 52.208, clock 28.408, standard cells 142.269, macros
9.491.

Against release 1.0 (r19): workload power 163.009 to 142.269 mW (-12.7%,
limit 146.7), clock group 46.112 to 28.408 mW (-38.4%, limit 34.6), idle
4.7% and spatial-only 54.2% of full load (limits 18% and 65%), setup
+0.062 to +0.316 ns, worst hold +0.022 to +0.103 ns, at the same outline,
ports and pin order. ``make equiv`` and ``make quiet-sim`` are not part of
``make signoff``; they passed on this layout in run r27 and run in ``make
ci``. The routed picture is that of r27, the same layout:

.. image:: r27_routed.png
   :width: 300
