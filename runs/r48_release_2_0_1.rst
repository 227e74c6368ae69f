r48: release run of 2.0.1
=========================

A clean checkout of commit 5549aa2, with ``build`` linked to an empty cache
folder, was built and judged by one command, and was not moved during the
run::

   make -j 2 signoff THREADS=6 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release -v"

It took 77 min 3 s and exited 0. The sign-off command shared the machine for
its first 24 minutes with a local CI run (``.ci/run`` on a clean checkout of
the same commit with an empty home: ``ci: 12 passed, 0 failed`` in 1,419 s).

Release 2.0 was built from its commit d29daea in ``build/releases/2.0`` beside
main's layout, and both final DEFs were compared:

.. code-block:: none

   release 2.0: build/chebec_nlm_bist/final/chebec_nlm.def sha256 dd81f7bf91fcd24e8cd0788e127268f910c84695bc78fee4b0f4d96bcfc0d286 as released
   build/chebec_nlm/final/chebec_nlm.def: sha256 dd81f7bf91fcd24e8cd0788e127268f910c84695bc78fee4b0f4d96bcfc0d286, release 2.0's
   build/releases/2.0/build/chebec_nlm_bist/chebec_nlm.placed.def: 865 rows, 241 pins
   build/releases/2.0/build/chebec_nlm_bist/final/chebec_nlm.def: 865 rows, 241 pins
   frozen-start: die area, rows and pins of 2.0's placed DEF equal its final DEF's

Verdict
-------

.. code-block:: none

   SIGNOFF PASS chebec_nlm: 31 passed; not applicable: rebuilt, levels, faults

.. code-block:: none

   lock        0 of 23 locked files are missing or changed
   frozen      ports, pins, pin_order, outline: 0 changes (from 2.0's placed DEF)
   slack       setup +0.42302 ns func slow, hold +0.10303 ns func and shift fast; shift setup +23.873 ns
   coverage    lines 100 % (1014 of 1014), branches 100 % (471 of 471)
   mutants     28 of 30 caught (93.3 %, at least 85), control 20 of 20
   equiv       17068 of 17068 registers proved equal to the synthesised netlist
   rtl         2207 of 53902 compare points rest on 20000 random cycles, 0 differences in 64 runs
   ir          drop/VDD 0.11367 %, drop/VSS 0.11408 % on the workload (at most 3)
   drc         590 KLayout rules, no marker; the kit's extra rules not run (a release of over 10,000 cells)
   lvs         562145 instances, 164840 nets and 241 ports compared
   record      20 of 20 figures as recorded in runs/signoff.csv (r47)
   figures     utilisation 68.092 %, power 179.68 mW (macros 9.49 mW), clock slew 138.89 ps, port skew 0.195 ns

The frozen check's figures (45,118 cells added, 107,590 moved) count the
clock tree, repairs and fill between 2.0's placed DEF and the final one. They
are not changes of the kinds that it keeps.

Own checks
----------

Every own check passed with 2.0's figures (r40, r41):

=====================================  ===========================================================
Check                                  Result
=====================================  ===========================================================
equivalence                            exit 0 to the RTL (replace) and to the layout (strict)
routed design, ``func`` / ``shift``    0 failed; setup +0.423 / +23.850, hold +0.103 / +0.103 ns
reset from X                           RTL, synthesized and layout netlists pass, macros probed
scan                                   8 chains of 2,133 or 2,134, 17,068 flip-flops, shift passes
flip-flops behind clock gates          16,586 of 17,068, 97.2%
power, typical corner                  workload 142.988 mW, idle 7.213 mW (5.0%), spatial-only
                                       78.135 mW (54.6%); macros 9.492, 0.991, 5.240 mW
TopMetal2, spares                      pass; spares unmoved through every stage
macros' clock pins                     12 macros, ``A_CLK`` and ``A_BIST_CLK`` on one branch net
previous-frame lanes                   operands held for 61,679 cycles
views                                  33 of 33; view minus block at most 0.0036 ns
path classes                           ``mbist_start`` +1.581 ns, ``mbist_fail`` +1.473 ns,
                                       window-1 select (T4) +0.546 ns, SRAM read +0.423 ns
fault bench                            7 runs, each fault class at each of the 12 macros
whole 512x512 frame after a self-test  one frame checked pixel by pixel
self-test power and IR drop            103.99 mW (macros 76.84 mW), 0.117 % VDD, 0.123 % VSS
=====================================  ===========================================================

First attempt
-------------

The same command on a clean checkout of 85d2015 exited 2 after 83 minutes:
``SIGNOFF FAIL chebec_nlm: 30 passed; failed: frozen``, with ``error run:
frozen.start is the final layout itself``. The frozen check then started
from 2.0's final DEF, which this layout equals byte for byte, and the
command takes no such start. 7cb6fef starts it from 2.0's placed DEF and
adds ``frozen-start``. Every other check and step of that run passed with
the figures above. For its first 32 minutes that run shared the machine with
an unintended whole sign-off run in the development tree, started by
``make -n`` on the ``signoff`` target, whose recursive make line GNU make
executes even with ``-n``; it was stopped by its process ids.

Not run
-------

The kit's extra DRC rules, which ran on this layout (release 2.0's, the
same final DEF) in r42 with no marker. The sign-off of earlier releases from
their commits.
