r51: release run of 2.1
=======================

A clean checkout of commit bd25aac, with ``build`` linked to an empty cache
folder, was built and judged by one command, and was not moved during the
run::

   make -j 2 signoff THREADS=6 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release -v"

It took 125 minutes and exited 0. It shared the machine with the last 70
minutes of the extra DRC run r52.

Release 2.0 was built from its commit d29daea in ``build/releases/2.0``
beside this design, for the frozen check:

.. code-block:: none

   release 2.0: make bist-final at d29daea, exit 0, 15 min
   release 2.0: build/chebec_nlm_bist/final/chebec_nlm.def sha256 dd81f7bf91fcd24e8cd0788e127268f910c84695bc78fee4b0f4d96bcfc0d286 as released

This design's final DEF has sha256
``a30c65c53d52cbccb7f95f76fc25a2ed5aea2f4951abc4c09bfd5ede3a1ea908``, the
layout of r49 byte for byte.

.. image:: r51_routed.png
   :width: 300

The picture is the final stage's (``reports/routed.png`` of this run's
build), reduced to 600 pixels wide and 256 colours with ImageMagick
(``convert -resize 600x -colors 256``).

Verdict
-------

.. code-block:: none

   SIGNOFF PASS chebec_nlm: 31 passed; not applicable: rebuilt, levels, faults

   frozen      ports, pins, pin_order, outline: 0 changes against release 2.0's final DEF
   slack       setup +0.48759 ns (func, slow), hold +0.10361 ns (func and shift, fast)
   coverage    lines 1012 of 1012, branches 469 of 469
   mutants     28 of 30 caught (2 others proved equivalent), control 20 of 20
   rtl         2212 of 53902 compare points rest on 20000 random cycles, 0 differences in 64 runs
   ir          drop/VDD 0.145 %, drop/VSS 0.10767 % on the workload (at most 3)
   drc         590 KLayout rules, no marker; the kit's extra rules not run (a release of over 10,000 cells)
   lvs         561284 instances and 241 ports compared
   record      20 of 20 figures as recorded in runs/signoff.csv (r50)
   figures     utilisation 68.082 %, power 179.98 mW (macros 9.49 mW), clock slew 142.39 ps, port skew 0.149 ns

Own checks
----------

=====================================  ===========================================================
Check                                  Result
=====================================  ===========================================================
equivalence                            exit 0 to the RTL (replace) and to the layout (strict)
self-test hold paths                   pass; from the hold register at least +1.599 ns setup
                                       (A_MEN, slow) and +0.545 ns hold (s_prv_tready, fast)
routed design, ``func`` / ``shift``    0 failed; setup +0.486 / +25.139, hold +0.104 / +0.104 ns
reset from X                           RTL, synthesized and layout netlists pass, macros probed
scan                                   8 chains of 2,133 or 2,134, 17,068 flip-flops, shift passes
flip-flops behind clock gates          16,586 of 17,068, 97.2%
power, typical corner                  workload 143.309 mW, idle 7.111 mW (5.0%), spatial-only
                                       78.263 mW (54.6%); macros 9.492, 0.991, 5.240 mW
TopMetal2, spares                      pass; 157 groups, unmoved through every stage
macros' clock pins                     12 macros, ``A_CLK`` and ``A_BIST_CLK`` on one branch net
previous-frame lanes                   operands held for 61,679 cycles
views                                  33 of 33; view minus block at most 0.0032 ns
path classes                           ``mbist_start`` +1.600 ns, ``mbist_fail`` +1.641 ns,
                                       window-1 select (T4) +0.594 ns, SRAM read +0.569 ns
fault bench                            7 runs, each fault class at each of the 12 macros, and the
                                       held start at the return in each run
whole 512x512 frame after a self-test  one frame checked pixel by pixel
self-test power and IR drop            103.97 mW (macros 76.84 mW), 0.140 % VDD, 0.103 % VSS
=====================================  ===========================================================

First attempt
-------------

The same command on the same checkout, started at 23:36, was ended by the
kernel after 68 minutes for lack of memory. Every own step had passed, and
the sign-off command's whole run was eight minutes in (lock to equivalence
passed) when its own process, at 11 GB, was killed beside the extra DRC run
r52 (about 13 GB). The build folder was emptied and the command started
again, and r52's processes were marked to be ended first if memory ran out
again.

CI
--

``.ci/run`` on a clean checkout of 5b0323e (bd25aac and a change of
``tools/README.rst``) with an empty home: ``ci: 13 passed, 0 failed`` in
2,132 s, beside the first attempt.

Not run
-------

The kit's extra DRC rules in this run; they ran on the same final DEF in
r52 with no marker. The sign-off of earlier releases from their commits.
