r17: review of the lane change, fixes
=====================================

RTL of 9a5e6f3 with the flow of 8c88ded, eight threads. The findings and the
reviewer's own figures are in ``doc/design_review.rst`` (T1 to T5); this run
records the fixes.

Previous-frame lanes in spatial-only frames
-------------------------------------------

The reviewer counted toggles in the spatial-only run of the layout netlist,
started from a defined state: 2.5 million in the difference stage of each of
lanes 5 to 9, none of them in a register, and 259,038 on the sequencer's
window-1 copy of the issued cycle, as many as in the temporal workload. Both
came from operands that change although these lanes are not issued: the one
reference register of the current window, and the window-1 select.

The fix gives lanes 5 to 9 a reference register of their own (90 flip-flops
in ``nlm_window``) that loads on temporal cycles only, and loads the window-1
copy of the issued cycle on temporal cycles only. ``make quiet-sim`` binds a
monitor into the RTL that counts the cycles in which an operand of lanes 5 to
9 or the window-1 select changes during the spatial-only test::

   old RTL (6781f7e): ERROR: previous-frame lane operands changed in 61192 of 61679 cycles
   new RTL (9a5e6f3): QUIET PASS: previous-frame lane operands held for 61679 cycles

The bench passes all 15 runs on the new RTL (4.999 cycles per pixel,
latency 39), with coverage at 100% of lines and branches and mutants caught
at the bars. Both equivalence proofs (RTL to synthesized netlist, synthesized
to layout netlist) end with exit 0.

Power measured from a defined state
-----------------------------------

The own power check now starts every flip-flop of the gate-level runs from a
seeded random state, and fails when a run leaves more than 1% of nets
unknown for over half of its length. On the layout of r07:

===========  ================  ================  =====================  ===================
Run          from X (mW)       defined (mW)      nets unknown, from X   nets unknown,
                                                                        defined
===========  ================  ================  =====================  ===================
workload     163.558           163.658           0.05%                  0.00%
idle         8.466 (5.2%)      8.475 (5.2%)      71.78%, fails          0.69%
spatial      90.297 (55.2%)    94.648 (57.8%)    30.20%, fails          0.34%
===========  ================  ================  =====================  ===================

The nets that stay unknown from a defined start are the read data of SRAM
words never written, and their buffers, because the option sets flip-flops
and latches but not the memory arrays. A lane left at X is about 4% of the
nets, so the limit lies between the two.

On the release layout (r18, RTL with the fixes of T1 and T2) the check
gives 163.009 mW for the workload, 8.524 mW idle (5.2%) and 89.925 mW
spatial-only (55.2%), with 0.00%, 0.70% and 0.35% of the nets unknown. The
spatial-only run is 4.72 mW below the same measurement on the old RTL, which
the reviewer estimated at 4.7 mW for both fixes.

Layout
------

With the new RTL the placement stage reads +0.077 ns and TNS 0, and the
routed block +0.014 ns at the slow corner on sign-off's extraction, with the
SRAM read path as the worst. The select path of T4 has 0.082 ns. The SRAM
clock led the mean register arrival by only 0.141 ns, which run r18 mends
(see r18).
