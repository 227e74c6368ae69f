Runs
====

One row for each run that decided something. Figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.19 ns of setup uncertainty, with ideal
clocks up to placement. Overflow is the router's global-route estimate of
overflowing gcell edges. Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - r00
     - 88bbfc8 (lane alone)
     - synthesis
     - 7,725
     - +0.09 (estimate)
     - 0
     - not read
     - n/a
     - n/a
     - 0.110 (cells)
     - :doc:`r00_lane`
   * - r01
     - RTL before 90952a2, uncommitted
     - placement
     - 130,654
     - +0.079
     - 0
     - not read
     - 36 edges
     - not routed
     - 5.216
     - :doc:`r01_first_synthesis`
   * - r02
     - 14500a1
     - placement
     - 125,152
     - +0.065
     - 0
     - -0.231 (ideal clocks)
     - not read
     - not routed
     - 4.912
     - :doc:`r02_area`
   * - r03
     - 90952a2
     - bench on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r03_bench_bringup`
   * - r04
     - RTL after 14500a1, uncommitted
     - global route
     - 124,861
     - -0.281
     - -27.54
     - +0.084 (slow), +0.032 (fast)
     - 1,973 tracks
     - not routed
     - 4.912
     - :doc:`r04_clock_tree_global_route`
   * - r05
     - f9f060b
     - detailed route, GDS
     - 124,777 (synthesis)
     - +0.071
     - 0
     - +0.029 (slow), +0.023 (fast)
     - 66 tracks
     - 0
     - 4.912
     - :doc:`r05_regions_and_tree`
   * - r06
     - 48643cf to 5bebcbd
     - routed, sign-off slack only
     - 125,039 (synthesis)
     - -0.300 to +0.036 (sign-off)
     - 0 at the end
     - +0.057 (sign-off)
     - 44 tracks
     - 0
     - 4.912
     - :doc:`r06_timing_closure`
   * - r07
     - 5bebcbd
     - GDS, whole sign-off
     - 125,039 (synthesis)
     - +0.036 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 44 tracks
     - 0
     - 4.912
     - :doc:`r07_signoff`
   * - r13
     - 48b7bea
     - GDS, sign-off slack only
     - 125,039 (synthesis)
     - +0.068 (sign-off)
     - 0
     - +0.067 (sign-off)
     - not read
     - 0
     - 4.912
     - :doc:`r13_timer_against_signoff`
   * - r14, r15
     - c556d3f and trials after it, uncommitted
     - GDS
     - 125,039 (synthesis)
     - +0.051, +0.054 (flow, equal to sign-off)
     - 0
     - +0.064, +0.061
     - not read
     - 0
     - 4.912
     - :doc:`r18_placement_and_clock_tree`
   * - r17
     - 9a5e6f3 RTL, flow of b92cf55
     - GDS, own checks
     - 124,718 (synthesis)
     - +0.014 (flow, equal to sign-off)
     - 0
     - +0.045
     - not read
     - 0
     - 4.912
     - :doc:`r17_review_fixes`
   * - r18
     - 9a5e6f3
     - GDS, own checks, views
     - 124,718 (synthesis)
     - +0.062 (flow, equal to sign-off)
     - 0
     - +0.022
     - not read
     - 0
     - 4.912
     - :doc:`r18_placement_and_clock_tree`
   * - r19
     - 62de45c (flow of 9a5e6f3), clean checkout
     - GDS, whole sign-off with release bars
     - 124,718 (synthesis)
     - +0.062 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 754 tracks
     - 0
     - 4.912
     - :doc:`r19_release`
   * - r20
     - 7430dcc, clean checkout
     - GDS, whole sign-off with release bars
     - 124,718 (synthesis)
     - +0.062 (sign-off, and flow equal)
     - 0
     - +0.022 (sign-off)
     - 754 tracks
     - 0
     - 4.912
     - :doc:`r20_release_timing_flow`
   * - r21
     - r19's layout and activity files
     - own power check by unit and clock level, no new layout
     - 124,718 (synthesis)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4.912
     - :doc:`r21_power_breakdown`
   * - r25
     - 9eb956d, from the placement of release 1.0
     - GDS, own checks, sign-off slack and electrical
     - 124,718 (synthesis)
     - +0.068 (sign-off, and flow equal)
     - 0
     - +0.104 (sign-off, both modes)
     - 839 tracks
     - 0
     - 4.912
     - :doc:`r25_hold_both_modes`
   * - r23
     - e19a67e (global route change on eb9d65d)
     - GDS, sign-off slack and electrical only
     - 124,718 (synthesis)
     - +0.060 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 299 tracks, 179 after repair
     - 0
     - 4.912
     - :doc:`r23_global_route_overflow`
   * - r24
     - 17f3d00 (flow of 7430dcc with spare cells), from the release's power grid
     - GDS, own checks, views, ten sign-off groups
     - 124,718 (synthesis), 3,100 spare and tie cells
     - +0.046 (sign-off, and flow equal)
     - 0
     - +0.033 (sign-off)
     - 840 tracks
     - 0
     - 4.912
     - :doc:`r24_spare_cells`
   * - r22
     - 9a5e6f3 RTL, flow of the r22 record
     - GDS, clock report, own power check, sign-off slack and electrical
     - 124,718 (synthesis)
     - +0.294 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 1,259 tracks
     - 0
     - 4.912
     - :doc:`r22_clock_tree`
   * - r26
     - 3cac67b and the trials before it, RTL of the first scale change
     - GDS, own power check and clock report of each trial
     - 124,010 (synthesis)
     - +0.208 (r26g, flow equal to sign-off)
     - 0
     - +0.098 (r26g, both modes)
     - 1 tracks, 2 after repair (r26g)
     - 0
     - 4.912
     - :doc:`r26_power_integration`
   * - r27
     - 614907b, clean checkout, eight threads
     - GDS, own checks, views, equivalence, every sign-off check but drc
     - 123,592 (synthesis), 3,100 spare and tie cells
     - +0.316 (flow equal to sign-off)
     - 0
     - +0.103 (both modes)
     - 7 tracks, 12 after repair
     - 0
     - 4.912
     - :doc:`r27_release_1_1_layout`
   * - r28
     - build of r27 (614907b), trial target of this record
     - power recovery on the routed block, not routed again; power check
     - 9,828 resized at most
     - +0.006 to +0.315 (by margin)
     - 0
     - +0.103 (func, fast)
     - n/a
     - n/a
     - 4.912
     - :doc:`r28_power_recovery_trial`
   * - r29
     - a860e90 (layout of 614907b), clean checkout, eight threads
     - whole sign-off without release bars, kit's extra DRC rules; own checks
     - 123,580 (synthesis)
     - +0.316
     - 0
     - +0.103 (both modes)
     - 7 tracks, 12 after repair
     - 0 (862 rules)
     - 4.912
     - :doc:`r29_full_rule_deck`
   * - r30
     - b3efa82, clean checkout, eight threads
     - whole sign-off with release bars, SIGNOFF PASS (release 1.1); own checks
     - 123,580 (synthesis)
     - +0.316
     - 0
     - +0.103 (both modes)
     - 7 tracks, 12 after repair
     - 0 (extra rules in r29)
     - 4.912
     - :doc:`r30_release_1_1`
   * - r31
     - 7b5908e and its records, on the 1.1 build of r30, eight threads
     - metal-only change frame_tlast (release 1.2): final views, own checks, equivalence; sign-off without the decks,
       28 passed, ``--record`` for the change
     - 123,583 (patched synthesis), 2 spares used
     - +0.317
     - 0
     - +0.103 (both modes)
     - 7 nets rerouted, no new global route
     - 0 router markers (decks in r33)
     - 4.912
     - :doc:`r31_frame_tlast`
   * - r32
     - 8c8bbc8, clean checkout, eight threads, beside a DRC job
     - whole sign-off with release bars, both configurations; 1.1: 29 passed, rtl killed for memory; stopped in
       the change's sign-off
     - 123,580 (synthesis)
     - +0.316
     - 0
     - +0.103 (both modes)
     - 7 tracks, 12 after repair
     - 0 (1.1)
     - 4.912
     - :doc:`r32_release_1_2_stopped`
   * - r33
     - 76574e6, clean checkout, eight threads, alone
     - whole sign-off with release bars, both configurations: SIGNOFF PASS for 1.1 (30 passed) and for the change
       (31 passed), release 1.2; own checks of both layouts
     - 123,580 (1.1), 123,583 (patched), 2 spares used
     - +0.317
     - 0
     - +0.103 (both modes)
     - 7 tracks, 12 after repair (1.1); 7 nets rerouted
     - 0 (extra rules on 1.1 in r29)
     - 4.912
     - :doc:`r33_release_1_2`
   * - r34
     - the r30 layout of 1.1, timed at 5.555 ns
     - timing plan of the 180 MHz grade: worst path of each class, 200 worst setup and hold paths
     - 123,580 (synthesis)
     - -0.380
     - not read
     - +0.103 (fast)
     - n/a
     - n/a
     - 4.912
     - :doc:`r34_grade_timing_plan`
   * - r35
     - 47d37b9, grade with 1.1's settings, eight threads
     - the grade's trial: synthesis at 5.555 ns, placement, routed to the final stage
     - 126,567 (synthesis)
     - -0.295
     - -48.3
     - +0.103 (both modes)
     - not kept (log overwritten by r36)
     - 0 router markers
     - 4.912
     - :doc:`r35_grade_trial`
   * - r36
     - 47d37b9, grade with the macro lead, the select copies and logic repair
     - final stage of the grade
     - 126,567 (synthesis)
     - -0.139
     - -14.1
     - +0.103 (both modes)
     - 2 tracks, after repair not read
     - 0 router markers
     - 4.912
     - :doc:`r36_grade_lead_and_selects`
   * - r37
     - 47d37b9, grade with later clocks for the north capture banks
     - final stage and the own checks of the grade; sign-off command without drc, with ``--record``
     - 126,567 (synthesis)
     - +0.137
     - 0
     - +0.103 (both modes)
     - 4 tracks, 8 after repair
     - 0 router markers
     - 4.912
     - :doc:`r37_grade_closure`
   * - r38
     - f5d3b0c, clean checkout, eight threads, alone
     - whole sign-off with release bars, three configurations: SIGNOFF PASS for 1.1 (30 passed), the 1.2 change
       (31 passed) and the 180 MHz grade (31 passed), release 1.3; 1.1 and 1.2 final DEFs as released
     - 123,580 (1.1), 123,583 (1.2), 126,567 (grade)
     - +0.316 (1.1), +0.137 (grade)
     - 0
     - +0.103 (all, both modes)
     - 7 / 12 (1.1), 4 / 8 (grade)
     - 0 (main rules; extra rules in r39)
     - 4.912
     - :doc:`r38_release_1_3`
   * - r39
     - r38's build of the grade (layout of r37), alone
     - the kit's whole DRC deck with the extra rules on the grade's layout (``--only drc``)
     - 126,567 (grade)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, 862 rules
     - 4.912
     - :doc:`r39_grade_extra_rules`
   * - r40
     - f3c302a RTL, 47572ff flow, eight threads
     - release 2.0 to final views, own checks: strip stage places compared at global route, setup repair
       rebuilding logic cones; +0.423 ns, the self-test run 103.99 mW with 0.123% IR drop
     - 125,461 (2.0)
     - +0.423
     - 0
     - +0.103 (both modes)
     - 74 / 71
     - 0 router markers
     - 4.912
     - :doc:`r40_bist_layout`
   * - r41
     - 0ef4adb, moved to d29daea before the command ran, clean checkout, six threads
     - whole sign-off of release 2.0 with the release bars: SIGNOFF PASS (31 passed); 1.1, 1.2 and grade DEFs as
       released; 2.0's DEF as r40's
     - 125,461 (2.0)
     - +0.423
     - 0
     - +0.103 (both modes)
     - 74 / 71
     - 0 (main rules, 590)
     - 4.912
     - :doc:`r41_release_2_0`
   * - r42
     - r41's build of release 2.0 (layout of r40), alone
     - the kit's whole DRC deck with the extra rules on 2.0's layout (``--only drc``)
     - 125,461 (2.0)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, 862 rules
     - 4.912
     - :doc:`r42_bist_extra_rules`
   * - r43
     - b34a57a (files of d29daea), clean checkout, six threads
     - whole sign-off of release 1.3's three configurations with the release bars (``make signoff-1.3``): SIGNOFF
       PASS for 1.1 (30 passed), 1.2 and the grade (31 each); their final DEFs as released
     - 123,580 (1.1), 123,583 (1.2), 126,567 (grade)
     - +0.316 (1.1), +0.137 (grade)
     - 0
     - +0.103 (all, both modes)
     - 7 / 12 (1.1), 4 / 8 (grade)
     - 0 (main rules, 590)
     - 4.912
     - :doc:`r43_release_1_3_again`
   * - r44
     - r41's build of release 1.2 (final DEF as released), beside r43
     - the kit's whole DRC deck with the extra rules on 1.2's layout (``--only drc``)
     - 123,583 (1.2)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, 862 rules
     - 4.912
     - :doc:`r44_frame_tlast_extra_rules`
   * - r45
     - 8d99ded, four work trees at the release commits, three threads each
     - releases 1.1, 1.2, 1.3 (1.2 and the grade) and 2.0 built by their own make (``make release-layouts``): every
       final DEF as released
     - as released
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4.912
     - :doc:`r45_release_layouts`
   * - r46
     - b29e080, main's one design, four threads
     - ``make final``: release 2.0's final DEF byte for byte
     - 125,461
     - +0.423
     - 0
     - +0.103
     - 74 / 71 (as r40)
     - not run
     - 4.912
     - :doc:`r46_final_as_2_0`
   * - r47
     - 4b23f93, r46's layout
     - ``--record`` of the recorded figures: 15 passed, 18 rows equal to 2.0's
     - 125,449 (sign-off's count)
     - +0.423
     - 0
     - +0.103
     - n/a
     - n/a
     - 4.912
     - :doc:`r47_record`
   * - r48
     - 5549aa2, clean checkout, six threads
     - release run of 2.0.1 (``make -j 2 signoff``, release bars): release 2.0 built from d29daea, main's final DEF
       2.0's, SIGNOFF PASS chebec_nlm (31 passed); a first run on 85d2015 failed the frozen check's start
     - 125,461
     - +0.423
     - 0
     - +0.103 (both modes)
     - 74 / 71 (as r40)
     - 0 (main rules, 590)
     - 4.912
     - :doc:`r48_release_2_0_1`
   * - r49
     - d64ec03 to 64b2487
     - self-test return and stop mended; ``make hold-paths`` fails on 2.0's layout and passes on the new one; first
       layout (ef29674) failed the spare reach and one net's extraction, rebuilt from global placement at 64b2487
     - 125,537
     - +0.488
     - 0
     - +0.104
     - 93 / 88
     - not run
     - 4.912
     - :doc:`r49_selftest_return`
   * - r50
     - 64b2487, r49's layout
     - ``--record`` of the recorded figures: 15 passed, seven of 18 rows changed
     - 125,525 (sign-off's count)
     - +0.488
     - 0
     - +0.104
     - n/a
     - n/a
     - 4.912
     - :doc:`r50_record`
   * - r51
     - bd25aac, clean checkout, six threads
     - release run of 2.1 (``make -j 2 signoff``, release bars): SIGNOFF PASS chebec_nlm (31 passed), final DEF
       r49's; a first attempt was ended for lack of memory beside r52
     - 125,537
     - +0.488
     - 0
     - +0.104 (both modes)
     - 93 / 88 (as r49)
     - 0 (main rules, 590)
     - 4.912
     - :doc:`r51_release_2_1`
   * - r52
     - 64b2487, r49's layout
     - the kit's extra DRC rules on 2.1's final DEF, 173 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (862 rules)
     - 4.912
     - :doc:`r52_extra_rules`
