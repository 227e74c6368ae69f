r38: whole sign-off with the release bars, release 1.3
======================================================

A clean checkout of commit f5d3b0c was built and judged, alone on the
machine, by one command::

   make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release -v"

It rebuilt release 1.1 from the locked RTL and 1.1's scripts, from synthesis
to GDS, with its own checks and the sign-off command on
``signoff/chebec_nlm.toml``; then release 1.2's change on 1.1's routed
database, with its equivalence, own checks, paths through the new cells,
bench crosses and the command on ``signoff/chebec_nlm_frame_tlast.toml``;
then ``release-layouts``; and last the 180 MHz grade from its patched
source, synthesis and layout to its final views, with ``grade-equiv``,
``grade-checks``, ``grade-lef``, ``grade-paths`` and the command on
``signoff/chebec_nlm_180.toml``. The whole run took 137 min 30 s and exited 0.

Release layouts
---------------

.. code-block:: none

   build/chebec_nlm/final/chebec_nlm.def: sha256 62d2acff66d3da6da0f06924b9cd04da1a75ac8e5585440ff5aba66a4bab2ced as released
   build/chebec_nlm_frame_tlast/final/chebec_nlm.def: sha256 543ea48acd5a44900f8c426bf62b5242fad4208b77c676bc12c245eb874196ca as released

The scripts that the grade changed and 1.1 also runs leave 1.1's and 1.2's
final DEFs as r30 and r33 built them. The grade's final DEF (sha256
``bd70a320...``) is the file of r37, byte for byte, so the grade's rows of
``runs/signoff.csv``, written by r37's ``--record``, are of the same layout.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS chebec_nlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chebec_nlm_frame_tlast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS chebec_nlm_180: 31 passed; not applicable: rebuilt, levels, faults

Excerpt of the grade's report:

.. code-block:: none

   PASS  bench        15 of 15 items passed, 16 s
   PASS  frozen       4 of 4 items passed, 458 s        ports, pins, pin_order, outline: 0 changes
   PASS  slack        42 of 42 items passed, 632 s
           pass setup/func/slow_1p08V_125C: 0.13735 ns (at least 0), ...g_macro[4].u_sram.u_macro/A_DOUT[18] to ...read_data[18]
           pass hold/func/fast_1p32V_m40C: 0.10262 ns (at least 0)
           pass hold/shift/fast_1p32V_m40C: 0.10263 ns (at least 0)
           pass pulse_width/func/slow_1p08V_125C: 2.2955 ns (at least 0)
   PASS  coverage     4 of 4 items passed, 671 s
   PASS  power        3 of 3 items passed, 811 s
   PASS  drc          3 of 3 items passed, 1436 s
           pass deck: ran 590 KLayout rules
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 1669 s
           pass drop/VDD: 0.13508 % (at most 3), 1.62 mV
           pass drop/VSS: 0.16025 % (at most 3), 1.92 mV
   PASS  rtl          7 of 7 items passed, 1670 s
           note: not a full proof: 2213 of 53397 compare points rest on 20000 random cycles
   PASS  lvs          10 of 10 items passed, 1886 s
   PASS  mutants      2 of 2 items passed, 1926 s
   PASS  goals        3 of 3 items passed, 0 s
           pass bench_latency_cycles: 39 (at most 46)
   PASS  record       17 of 17 items passed, 0 s

Own checks of the grade
-----------------------

The grade's own checks in the same run gave r37's figures:

.. code-block:: none

   equivalence: passed (RTL to synthesis in mode replace, synthesis to layout register by register)
   rtl / netlist / layout: RESET X CHECK PASS
   SCAN SHIFT PASS (8 x 2,113 flip-flops)
   CLOCK GATING PASS (97.5%)
   TOPMETAL2 PASS
   SPARE CELLS PASS
   workload standard cells 157.761 mW, macros 10.679 mW
   idle / workload 4.4%, spatial / workload 54.7%
   QUIET PASS
   route check: PASS in both modes (setup +0.137 ns slow, hold +0.103 ns fast in func)
   views: 33 passed, 0 failed
   lef: 227 pins; outline, pins, shapes and obstructions equal; antenna figures differ on 147 pins

The final stage's timing of the grade equals r37's and the sign-off
command's: setup +0.137 ns at the slow corner in the functional mode, hold
+0.103 ns at the fast corner in both modes, TNS 0, and no endpoint within
0.1 ns of either limit. The LEF check of the views counts the antenna
figures of 225 signal pins as the sums of the cells' LEFs that the pins
reach, which is why they differ from 1.1's: the grade's pins reach other
cells.

Not run
-------

The kit's extra DRC rules, which a release run leaves out, were run on the
grade's layout after this run (r39, no marker) and not on the 1.2 layout.
The sign-off command checks no density.
