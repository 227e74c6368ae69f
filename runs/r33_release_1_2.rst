r33: whole sign-off with the release bars, release 1.2
======================================================

A clean checkout of commit 76574e6 was built and judged, alone on the
machine, by one command::

   make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release -v"

It rebuilt release 1.1 from the locked RTL and 1.1's scripts, from synthesis
to GDS, ran 1.1's own checks and the sign-off command on
``signoff/chebec_nlm.toml``. It then applied the change's patches, synthesized
the patched RTL, ran the change's stage on 1.1's routed database and its final
views, equivalence, own checks, the paths through the new cells and the bench
crosses, and ran the sign-off command on
``signoff/chebec_nlm_frame_tlast.toml``. The whole run took 94 min 38 s and
exited 0. 76574e6 differs from 8c8bbc8, which r32 ran, only in
``tools/README.rst``, and 8c8bbc8 holds the scripts with which r31 ran.

Both final DEFs are the files of the earlier runs, byte for byte: 1.1's has
sha256 ``62d2acff...``, as in r27, r29, r30 and r32, and the change's has
``543ea48a...``, as in r31. The record check of each configuration compared
its figures against ``runs/signoff.csv``: 1.1's rows from r27 and r29, the
change's from r31.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS chebec_nlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chebec_nlm_frame_tlast: 31 passed; not applicable: rebuilt, levels, faults

Excerpt of the change's report:

.. code-block:: none

   PASS  bench        15 of 15 items passed, 17 s
   PASS  coverage     4 of 4 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  frozen       6 of 6 items passed, 424 s
   PASS  slack        42 of 42 items passed, 600 s
   PASS  lvs          10 of 10 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1447 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 1511 s
           note: not a full proof: 2202 of 53397 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1692 s
           pass drop/VDD: 0.106 % (at most 3), 1.27 mV
           pass drop/VSS: 0.12558 % (at most 3), 1.51 mV
   PASS  mutants      2 of 2 items passed, 1775 s
   PASS  goals        8 of 8 items passed, 0 s
           pass nets_rerouted: 7 (at most 7)
           pass cells_added: 2 (at most 2)
           pass cells_removed: 2 (at most 2)
           pass cells_moved: 0 (at most 0)
           pass cells_resized: 0 (at most 0)
   PASS  record       17 of 17 items passed, 0 s

The frozen check kept ports, pins, pin order, outline, base layers and clock
tree against 1.1's final DEF with 0 changes each.

Timing and own checks
---------------------

The final stage's timing of the change equals r31's: setup +0.317 ns at the
slow corner and hold +0.103 ns at the fast corner in both modes, against
+0.316 and +0.103 ns for 1.1. ``eco-paths`` gave the same slack into the
changed register as in r31 (setup at slow +2.936 before, +2.655 after; hold at fast
+0.447 before, +0.407 after). The own checks of both layouts passed:

- clock report, route check in both modes, and views, 33 of 33 each;
- reset from X, scan shift through eight chains of 2,113 flip-flops,
  and 97.5% of flip-flops behind clock gates;
- power, with 4.7% idle and 54.2% spatial-only, and TopMetal2;
- spares, with the two used ones counted as the function's in 1.2;
- equivalence of the change (both proofs exit 0) and the bench crosses (6
  runs as expected).

Not run
-------

The kit's extra DRC rules, which a release run leaves out, ran on the 1.1
layout in r29 and not on the 1.2 layout (see r32). The sign-off command
checks no density.
