r43: release 1.3's three configurations signed off again
========================================================

Release 2.0's flow commit 47572ff changed scripts that 1.1, 1.2 and the
180 MHz grade also run, behind settings that those three leave unset.
``make signoff`` (r41) showed that their final DEFs are still those of
their release runs, but did not sign them off. A clean checkout of commit
b34a57a, whose files other than ``README.rst`` and ``runs/`` are those of
d29daea, the commit of r41, was built and judged by one command::

   make signoff-1.3 THREADS=6 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release -v"

It rebuilt release 1.1 from the locked RTL from synthesis to GDS, with its
clock report, route check, own checks, views and the sign-off command on
``signoff/chebec_nlm.toml``; then release 1.2's change on 1.1's routed
database with its own checks and the command on
``signoff/chebec_nlm_frame_tlast.toml``; then ``release-layouts``; and last
the grade from its patched source to its final views, with its own checks
and the command on ``signoff/chebec_nlm_180.toml``. The whole run took
148 min 51 s and exited 0. It shared the machine with r44 (the kit's extra
DRC rules on 1.2's layout, started five seconds later) for its first
117 minutes; r43 was started after r42 had ended and after r41.

Release layouts
---------------

.. code-block:: none

   build/chebec_nlm/final/chebec_nlm.def: sha256 62d2acff66d3da6da0f06924b9cd04da1a75ac8e5585440ff5aba66a4bab2ced as released
   build/chebec_nlm_frame_tlast/final/chebec_nlm.def: sha256 543ea48acd5a44900f8c426bf62b5242fad4208b77c676bc12c245eb874196ca as released
   build/chebec_nlm_180/final/chebec_nlm.def: sha256 bd70a320d775e62bafacac072cf27df41b4c7bb53102aa580345400ed8b2c44b as released

Verdicts
--------

Each of the three reports says ``release: true``.

.. code-block:: none

   SIGNOFF PASS chebec_nlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chebec_nlm_frame_tlast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS chebec_nlm_180: 31 passed; not applicable: rebuilt, levels, faults

Excerpts
--------

.. code-block:: none

   chebec_nlm
   PASS  slack        42 of 42 items passed, 632 s
           pass setup/func/slow_1p08V_125C: 0.31632 ns (at least 0), g_lane[1].u_lane.weighted_pixel[2]... to u_accumulator.current_pixel[27]...
           pass hold/func/fast_1p32V_m40C: 0.10326 ns (at least 0)
           pass hold/shift/fast_1p32V_m40C: 0.10327 ns (at least 0)
   PASS  ir           2 of 2 items passed, 1594 s
           pass drop/VDD: 0.106 % (at most 3), 1.27 mV
           pass drop/VSS: 0.12558 % (at most 3), 1.51 mV
   PASS  rtl          7 of 7 items passed, 1316 s
           note: not a full proof: 2206 of 53397 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1777 s
           pass deck: ran 590 KLayout rules
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

   chebec_nlm_frame_tlast
   PASS  frozen       6 of 6 items passed, 492 s
   PASS  slack        42 of 42 items passed, 670 s
           pass setup/func/slow_1p08V_125C: 0.31664 ns (at least 0)
           pass hold/func/fast_1p32V_m40C: 0.10315 ns (at least 0)
           pass hold/shift/fast_1p32V_m40C: 0.10316 ns (at least 0)
   PASS  rtl          7 of 7 items passed, 1778 s
           note: not a full proof: 2202 of 53397 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1422 s
           pass deck: ran 590 KLayout rules

   chebec_nlm_180
   PASS  frozen       4 of 4 items passed, 410 s        ports, pins, pin_order, outline: 0 changes
   PASS  slack        42 of 42 items passed, 604 s
           pass setup/func/slow_1p08V_125C: 0.13735 ns (at least 0), ...g_macro[4].u_sram.u_macro/A_DOUT[18] to ...read_data[18]
           pass hold/func/fast_1p32V_m40C: 0.10262 ns (at least 0)
           pass hold/shift/fast_1p32V_m40C: 0.10263 ns (at least 0)
   PASS  ir           2 of 2 items passed, 1874 s
           pass drop/VDD: 0.13508 % (at most 3), 1.62 mV
           pass drop/VSS: 0.16025 % (at most 3), 1.92 mV
   PASS  rtl          7 of 7 items passed, 1331 s
           note: not a full proof: 2213 of 53397 compare points rest on 20000 random cycles
   PASS  record       17 of 17 items passed, 0 s

The figures are those of r33 (1.1 and 1.2) and r38 (the grade): the same
layouts, judged by the same command. The own checks in the same run passed
as in r38 (reset X check on RTL, netlist and layout, scan shift, clock
gating, TOPMETAL2, spare cells, power with the workload at 142.269 mW for
1.1 and 1.2 and 157.761 mW for the grade, views 33 of 33 and the route
check in both modes for each; the quiet check for 1.2 and the grade, which
1.1's target does not run; equivalence of 1.2's change and of the grade;
the grade's LEF check with antenna figures differing on 147 pins).

Not run
-------

A release run leaves the kit's extra DRC rules out. They ran on 1.1's
layout (r29), the grade's (r39), 2.0's (r42) and 1.2's (r44), each with no
marker. The sign-off command checks no density.
