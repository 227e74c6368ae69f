r31: the frame_tlast change on the routed 1.1 block
===================================================

Release 1.1 set ``m_out_tlast`` on the last beat of every row, and the
frame-store DMA ends a transfer at ``tlast``, so it would have ended each
frame's transfer after its first row. Release 1.2 sets it on the last beat of
each frame alone. The base layers of 1.1 count as committed to masks, so the
change is made with spare cells on the routed 1.1 database. Run r31 built and
checked it on the 1.1 build of run r30 (a clean checkout of b3efa82, final DEF
sha256 ``62d2acff...``, the same as r27 and r29), with the commit that adds the
change (7b5908e) and the records after it, at eight threads.

RTL, model and bench
--------------------

The end flag travels with each issued cycle's tag from the sequencer through
the accumulator, the normalizer and the output stage to ``m_out_tlast``. The
smallest change is in the tag itself (``eco/frame_tlast/rtl.patch``): an early
cycle now carries ``early_frame_end`` (row end and last row) and a late cycle
carries 0. Rows ``H-3`` to ``H-1`` have early cycles only, so the last pixel
of a frame ends on an early cycle, and the flag still comes from the
sequencer's count of each frame's own rows during the overlap with the next
frame. The change needs no new state bit, so the spare flip-flop, which has
no scan, stays unused and full scan holds.

The reference model computes pixel values only and has no framing, so it has
no patch. The bench patch (``eco/frame_tlast/bench.patch``) was written from
the interface change: the expected ``m_out_tlast`` of every beat is the last
beat of row ``H-1``, and the sizes run holds each frame's last beat for 30
cycles (frames of 8x4, 512x4, 8x512, 8x4 and 64x32 back to back). A first
version also ran a full 512x512 frame, which raised the twelve runs from 2 s
to 35.6 s of the bench's 40 s and would have cost about 17 minutes for each
gate-level run of it, so it was left out. The largest height (8x512) and the
largest width (512x4) are in the sizes run.

``make eco-function`` (the sign-off command's lock, design, bench, coverage
and mutants on the change's configuration)::

   PASS  bench        15 of 15 items passed, 26 s
   PASS  coverage     4 of 4 items passed, 28 s   lines 874 of 874, branches 401 of 401
   PASS  mutants      2 of 2 items passed, 563 s  30 of 30 caught, control 20 of 20

``make eco-bench-cross`` runs the framing and config tests with each bench on
each RTL. Both crosses fail on ``m_out_tlast``, and the patched bench passes
on the patched RTL::

   1.1 bench on the 1.2 RTL:
   BENCH FAIL test=framing cycle=171: frame 0 row 0 column 12: m_out_tlast is 0, expected 1
   BENCH FAIL test=framing cycle=251: frame 0 row 1 column 12: m_out_tlast is 0, expected 1
   1.2 bench on the 1.1 RTL:
   BENCH FAIL test=framing cycle=171: frame 0 row 0 column 12: m_out_tlast is 1, expected 0
   BENCH FAIL test=framing cycle=251: frame 0 row 1 column 12: m_out_tlast is 1, expected 0
   eco-bench-cross: 6 runs as expected

The target itself fails when a cross passes: pointed at the patched RTL for
both, it printed "2 of 6 runs not as expected" and stopped.

Functional patch
----------------

No tool computes the patch, so it was derived by hand from the patched
synthesis (``make eco-synth``, the flow's settings, 123,595 cells against
1.1's 123,592) with ``scripts/eco_cone.py``:

1. ``changed`` compares the registers that each register's D input reads in
   the two netlists. Five differ. ``u_sequencer.first_issue[0]``, the end
   flag of the issued tag, now reads ``early_below`` and ``early_top`` and no
   longer ``late_left``. The other four (``u_previous_in`` pointers) read one
   more register in the new netlist, and ``check ... same`` finds their D
   functions equal to 1.1's on 1,024 random values, so synthesis only built
   them differently.
2. In the routed 1.1 netlist the flag register's D is an inverter after an
   ``a22oi`` multiplexer of the two streams' row ends, selected by
   ``_003105_`` (``issue_late``). ``match`` finds one net equal to
   ``early_last_row`` or its complement: ``_030324_``, its complement, driven
   by the ``nand2`` ``_066641_``. No net holds ``early_frame_end``.
3. The new flag is therefore ``!issue_late & early_last_row & old_flag``,
   which the spares' kinds give as ``nor2(_003105_, _030324_)`` selecting the
   old flag ``_021530_`` in a ``mux2`` whose ``A0`` stays on its tie. ``check``
   finds this equal to the patched synthesis's D on 1,024 random values; the
   equivalence check below proves it.

Layout
------

``flow/frame_tlast.tcl`` reads 1.1's ``10_eco.odb``, finds the register and
the two nets by name, takes the nearest free ``nor2`` and ``mux2`` spares
(26.5 and 17.0 um from the register), cuts their used inputs from their ties,
connects them, renames them ``u_sequencer.frame_end_select_nor`` and
``u_sequencer.frame_end_flag_mux``, destroys the wiring of the touched nets
and routes them with incremental global routing and the detailed router. No
repair, placement or fill step runs. The stage takes 11 s::

   router markers 0
   wiring faults 0

A comparison of the two DEFs finds the same 562,203 components in the same
places with the same masters, two of them renamed, and changed wiring on
exactly the seven nets that the stage routed again. The sign-off command's
frozen check against 1.1's final DEF (``--only frozen``)::

   PASS  frozen       6 of 6 items passed, 196 s
         pass ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
   figures: cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=7

The two added and two removed cells are the renamed spares. Seven nets is
what this form needs: two new nets, two nets that gain a spare input, the old
flag net, which moves from the register to the mux, and the two spares' tie
nets, which lose the inputs now in use. The picture shows the seven nets over
the cells around them:

.. image:: r31_frame_tlast_nets.png
   :width: 300

Timing
------

Worst slack of the block (final stage, one mode and corner per session, as
sign-off times it), in ns:

======  =======  ================  ================  ================  ================
Mode    Corner   setup 1.1         setup 1.2         hold 1.1          hold 1.2
======  =======  ================  ================  ================  ================
func    slow     +0.316            +0.317            +0.315            +0.315
func    typical  +2.022            +2.022            +0.189            +0.189
func    fast     +2.362            +2.362            +0.103            +0.103
shift   slow     +24.622           +24.622           +0.315            +0.315
shift   typical  +26.634           +26.634           +0.189            +0.189
shift   fast     +27.769           +27.769           +0.103            +0.103
======  =======  ================  ================  ================  ================

Every path through the new cells ends at the flag register's D, their only
load. ``make eco-paths`` times that pin in each mode and corner before and
after; it fails below 1.0's release margins (setup +0.062, hold +0.022 ns),
and did fail with the setup margin set to 3.0 ns:

======  =======  ============  ============  ============  ============
Mode    Corner   setup before  setup after   hold before   hold after
======  =======  ============  ============  ============  ============
func    slow     +2.936        +2.655        +1.223        +1.092
func    typical  +4.156        +3.981        +0.728        +0.662
func    fast     +4.857        +4.744        +0.447        +0.407
shift   slow     +36.686       +36.405       +1.223        +1.092
shift   typical  +37.906       +37.731       +0.728        +0.662
shift   fast     +38.607       +38.495       +0.447        +0.407
======  =======  ============  ============  ============  ============

Checks of the change's layout
-----------------------------

- ``make eco-equiv``: the patched RTL against its synthesis, then that
  synthesis against the routed 1.2 netlist, both "EQUIVALENT (exit 0)". The
  second step compares from reset with registers free and clock gates as
  enables, because the patched synthesis numbers its clock gates afresh and
  the register-by-register form of 1.1 then finds 453 unpaired points. The
  same check of the 1.2 layout against the 1.1 RTL fails at
  ``u_sequencer.first_issue[0]`` and names the two spares as suspects.
- ``make eco-checks``: clock report (skew 0.249 / 0.152 ns, lead 0.658 /
  0.211 ns, as 1.1), route check in both modes (0 markers, 0 open nets, 0
  constraints that match nothing), reset from X on the patched RTL, its
  synthesis and the 1.2 layout (600 cycles, 0 unknown control outputs each),
  scan shift through the eight unchanged chains of 2,113 flip-flops, gated
  share, TopMetal2, power, quiet-sim (0 operand changes over 61,679 cycles),
  views (33 of 33) and spares.
- Power with the patched bench's three runs, standard cells at the typical
  corner: workload 142.269 mW, idle 6.634 mW (4.7%), spatial-only 77.146 mW
  (54.2%); sequential 61.653, combinational 52.209 and clock 28.408 mW,
  against 61.655, 52.208 and 28.408 mW on 1.1.
- Spares: the two used ones count as the function's, the free ones keep
  their ties, places and ``dont_touch``, and each kind still reaches every
  point of the array within 300 um (``nor2`` 261 um, ``mux2`` 263 um). Run
  without the list of used spares, the same check fails: 154 of 155 in two
  kinds, 1,550 ties for 1,548 spares, two spares gone.
- Views: the LEF, the pin table and both SDC files equal 1.1's byte for byte.
  The Liberty views have the same arcs, and their values move by at most
  0.32 ps (slow), 0.20 ps (typical) and 0.10 ps (fast).

Sign-off without the decks
--------------------------

``signoff run signoff/chebec_nlm_frame_tlast.toml --record -j 5 -v --only
function,logic,timing,layout,project`` on this build took 20 min 50 s and
wrote the change's 15 rows of ``runs/signoff.csv`` (1.1's rows unchanged)::

   SIGNOFF PARTIAL chebec_nlm_frame_tlast (not signed off): 28 passed; not applicable: rebuilt, levels,
   faults, record; not run: drc, lvs
   PASS  goals        8 of 8 items passed
         pass nets_rerouted: 7 (at most 7)
         pass cells_added: 2 (at most 2)
         pass cells_removed: 2 (at most 2)
         pass cells_moved: 0 (at most 0)
         pass cells_resized: 0 (at most 0)

Its ``rtl`` check rests 2,202 of 53,397 compare points on random cycles, as
on 1.1 (the reciprocal codes of the line buffers). Its figures equal 1.1's
but for the wire length (7,941,210 against 7,940,950 um), the rerouted nets,
``synth_cells`` of the patched synthesis (123,583 against 123,580) and the
slack, which reads +0.31664 against +0.31632 ns at the slow corner.

Not run here
------------

The decks (DRC and LVS) and the release bars run in record r33. The two new
cells are combinational and lie between scanned registers, so the scan shift
does not exercise them; no stuck-at test of them was run.
