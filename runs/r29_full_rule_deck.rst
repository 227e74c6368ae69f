r29: whole sign-off with the kit's full rule deck, release 1.1 layout
=====================================================================

Item 7 of release 1.1: a release run leaves out the kit's extra DRC rules,
which last ran, and passed, on the layout of r07. Run r29 is the whole
sign-off without the release bars, so that the command runs them, on a
clean checkout of commit a860e90 (layout of 614907b), built alone on the
machine in one command::

   make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--record -v"

It built every stage from synthesis to GDS, ran the project's own checks
(``clock-report route-check checks views``) and then ``signoff run --record
-v``, in 2 h 44 min (163 min 57 s wall). The final DEF is the same file,
byte for byte, as that of run r27 (sha256 62d2acff...). ``--record`` wrote
``runs/signoff.csv`` again, and the file came out equal to the one that r27
wrote, so the commit keeps it unchanged.

The verdict::

   SIGNOFF PASS chebec_nlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC
---

The ``drc`` lines of the report (``-v``):

.. code-block:: none

   PASS  drc          3 of 3 items passed, 8948 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in /var/cache/r28_build/signoff/full/drc
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran in nine parts (front end, back end, wells and six parts of the
extra rules); each report database holds no marker, and the longest extra
part ended with ``Number of DRC errors for maximum rule set: 0`` after
8,005 s. Density was not checked by the command, and the SRAM macros are
black boxes to it. Release runs leave these extra rules out, so this run is
the layout's check against them.

Other checks
------------

Every other check of the command passed with the figures of r27 (the
``--record`` line equals it: setup +0.316 ns and hold +0.103 ns, both at the
fast corner in both modes, 178.8 mW by the command's own workload run,
71,393 timed endpoints, IR 0.126% on the worse rail, 68.013% utilization
with spares, 0 router violations). The rtl check again rests 2,206 of
53,397 compare points on 20,000 random cycles. The project's own checks in
the same run:

.. code-block:: none

   rtl: RESET X CHECK PASS / netlist: RESET X CHECK PASS / layout: RESET X CHECK PASS
   SCAN CHAINS PASS, SCAN SHIFT PASS        (8 x 2,113 flip-flops, 0 wrong bits)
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
   POWER PASS
   views: 33 passed, 0 failed
   PASS: 0 of the routed design checks failed   (func and shift)
   corner registers       min      mean       max      skew  sram_min  sram_max      lead
   slow       16904     2.420     2.559     2.669     0.249     1.635     1.901     0.658
   fast       16904     1.006     1.092     1.158     0.152     0.722     0.881     0.211

``make signoff`` does not run ``make equiv`` or ``make quiet-sim``; they
passed on this layout in run r27 and run in ``make ci``.
