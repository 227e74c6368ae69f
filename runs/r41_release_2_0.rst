r41: whole sign-off with the release bars, release 2.0
======================================================

A clean checkout was built and judged by one command::

   make signoff THREADS=6 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release -v"

The checkout was of commit 0ef4adb. While the command built the layouts,
before the sign-off command ran, it was moved on to commit d29daea, which
adds only release 2.0's rows of ``runs/signoff.csv`` (written by a
``--record`` run on r40's layout), so that the command's record check read
them. The release run of 2.0 shared the machine with a local CI run for
its first 30 minutes and with that ``--record`` run for ten; the sign-off
command itself ran alone. The run took 95 min 34 s and exited 0.

It rebuilt releases 1.1, 1.2 and the 180 MHz grade from synthesis to their
final DEFs and compared them with their release runs (``release-layouts``),
then release 2.0 from its patched source to GDS, with ``bist-equiv``,
``bist-checks``, ``bist-clock-pins``, ``bist-lef``, ``bist-paths``,
``bist-faults``, ``bist-full-frame``, ``bist-power-selftest`` and the
command on ``signoff/chebec_nlm_bist.toml``.

Release layouts
---------------

.. code-block:: none

   build/chebec_nlm/final/chebec_nlm.def: sha256 62d2acff66d3da6da0f06924b9cd04da1a75ac8e5585440ff5aba66a4bab2ced as released
   build/chebec_nlm_frame_tlast/final/chebec_nlm.def: sha256 543ea48acd5a44900f8c426bf62b5242fad4208b77c676bc12c245eb874196ca as released
   build/chebec_nlm_180/final/chebec_nlm.def: sha256 bd70a320d775e62bafacac072cf27df41b4c7bb53102aa580345400ed8b2c44b as released

The scripts that 2.0 changed, which 1.1, 1.2 and the grade also run, leave
their final DEFs as r30, r33 and r38 built them. 2.0's final DEF (sha256
``dd81f7bf...``) is r40's byte for byte, at six threads against r40's eight.

Verdict
-------

.. code-block:: none

   SIGNOFF PASS chebec_nlm_bist: 31 passed; not applicable: rebuilt, levels, faults

Some of its items:

.. code-block:: none

   frozen    ports, pins, pin_order, outline: 0 changes; 0 frozen.except names that match no change
   slack     setup +0.423 ns, hold +0.103 ns; clock slew 138.9 ps, port skew 0.195 ns
   coverage  lines 100 % (1014 of 1014), branches 100 % (471 of 471)
   mutants   all 28 of 30 caught (93.3 %, at least 85), control 20 of 20 (at least 70)
   ir        drop/VDD 0.11367 %, drop/VSS 0.11408 % on the workload (at most 3)
   drc       590 KLayout rules, no marker
   lvs       562145 instances, 164840 nets and 241 ports compared; 0 opens, 0 shorts
   record    20 of 20 figures within 2% of runs/signoff.csv
   figures   utilisation 68.09 %, power 179.68 mW (its own pricing, macros 9.49 mW), 72,979 timed endpoints

Own checks
----------

Every own check of 2.0 passed as in r40, with the same figures: equivalence
(exit 0 in both steps), reset from X on the RTL, synthesized and layout
netlists with the macros' enables probed, scan shift with the monitor (8 x
2,133 or 2,134), gated 97.2%, workload 142.99 mW, idle 5.0%, spatial 54.6%,
quiet-sim, views 33 of 33, the LEF pin check (227 kept, 14 added), both
clock pins of every macro on one branch net, the fault bench's seven runs,
a whole 512x512 frame after a self-test run, and the self-test run's power
(103.99 mW, macros 76.84 mW) and IR drop (0.117% VDD, 0.123% VSS) from the
command's own power and ir checks.

Not run
-------

The kit's extra DRC rules, which a release run leaves out, and the sign-off
of release 1.3's three configurations (``make signoff-1.3``).
