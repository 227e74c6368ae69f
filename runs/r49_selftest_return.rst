r49: the self-test's return and stop, and the layout built from the mended RTL
==============================================================================

Two faults of release 2.0.1 sat in the start and stop of the memory
self-test.

The controller judged a rise of ``mbist_start`` by its state after the edge
that sampled the rise. At the return edge ``E`` the state becomes idle, so a
rise sampled at ``E`` (``F + 1`` after a complete run with ``mbist_start``
low at ``F`` alone) found the controller idle one edge later and started a
second run. Both input ports then stayed stopped until ``mbist_start`` fell.
The pin register's previous sample now reads 1 while the controller is not
idle, so a rise counts only from an idle controller and is taken from
``E + 1`` on (d64ec03).

The stop of both ``tready`` outputs, of the output register and of every
macro's functional enable from edge ``S + 2`` rested on the asynchronous
clear of the flush reset, which the timer does not follow. The hold register
now also drives these as a synchronous term, so the stop rests on timed paths
(d64ec03). ``make hold-paths`` (ef29674) times the paths from the hold
register to each group and fails where a group has no timed path or a
negative slack. It also times the same ends through the clear pins with the
clear arcs enabled, for comparison.

The self-test bench
-------------------

Two scenarios joined ``tests/chebec_nlm_mbist_tb.sv`` in every fault run: a
complete run with ``mbist_start`` low at ``F`` alone and high from ``F + 1``,
and an abandoned run (``F = S + 20``) with ``mbist_start`` high from ``E``.
Each holds the start high for 5,300 more edges and is followed by a normal
run. On the RTL of release 2.0.1 all seven fault runs failed (``none`` with
408 errors, every other one with 5,709):

.. code-block:: none

   none: complete run, mbist_start high again at F+1: s_cur_tready low after edge E+1, 5301 of the 5301 edges checked
   none: complete run, mbist_start high again at F+1: macro 0 A_BIST_EN high at 5124 edges and 5120 operations after edge E, so a run started
   none: complete run, mbist_start high again at F+1: mbist_done 1 after edge S+10264
   none: abandoned run, mbist_start high again at E: macro 0 A_BIST_EN high at S+5152, after F+4
   stuck0: complete run, mbist_start high again at F+1: mbist_fail 000000000000 after edge S+5136

On d64ec03 all seven pass (``make faults``, 32 s). A rise sampled exactly at
``E + 1`` was also tried in a scratch copy of the bench, and the mended RTL
takes it. That boundary is not part of the bench.

Layout
------

The tree at ef29674 was built from an empty build folder to its final views
(``make final THREADS=6``, beside release 2.0's tree at eight threads, 11
minutes). That layout met timing (+0.052 ns setup at the slow corner, +0.101
ns hold), but two checks failed on it:

- ``make spares``: a point of the array at (590, 31) um lay 304, 307 and 303
  um from the nearest spare inverter, buffer and a22oi, over the 300 um
  allowed. The coverage tile there had taken its least crowded spot at its
  north edge. The spare step now adds groups where a point lies beyond the
  reach (64b2487).
- The sign-off command's ``parasitics`` check (in a ``--record`` run, whose
  figures were not kept): the extracted network of one net,
  ``g_lane[5].u_lane._02409_``, fell into two parts, the driver with one
  load and the other four loads. The project's own extraction of the final
  DEF gave the same two parts, while the routed design check found every
  net connected. The wires are whole in the DEF, so the break arises when
  the final DEF's wires are read back. The net was not routed that way
  again, and the cause was not found.

The tree at 64b2487 was built again from global placement (``make final
THREADS=8``, 10 minutes):

==============================  ===================  ===================  ===================
Figure                          2.0.1 (r48)          ef29674              64b2487
==============================  ===================  ===================  ===================
synthesized cells               125,461              125,537              125,537
spare groups                    155                  155                  157
global route overflow           74 / 71              79 / 77              93 / 88
router markers                  0                    0                    0
setup, slow corner (func)       +0.423 ns            +0.052 ns            +0.488 ns
hold, fast corner               +0.103 ns            +0.101 ns            +0.104 ns
mean register clock, slow       2.437 ns             2.573 ns             2.471 ns
SRAM clock lead, slow / fast    0.510 / 0.182 ns     0.495 / 0.166 ns     0.591 / 0.213 ns
utilization with spares         68.09%               68.05%               68.08%
farthest point from a spare     under 300 um         307 um               267 um
final DEF sha256                ``dd81f7bf...``      ``d978fe7e...``      ``a30c65c5...``
==============================  ===================  ===================  ===================

Every routed design check passed on 64b2487's layout (``make route-check``:
0 markers, 0 open or shorted nets, 0 unconstrained endpoints), and so did
``make spares`` and the sign-off command's ``parasitics`` check. Global
routing ends 17 tracks further over capacity than on 2.0's layout, and
detailed routing leaves no marker.

Paths from the hold register
----------------------------

``make hold-paths`` on release 2.0's routed layout (built from its commit,
``HOLD_DB`` and ``HOLD_SPEF_DIR`` naming it) and on 64b2487's layout, slack
in ns:

.. code-block:: none

   release 2.0                              setup slow hold slow setup fast hold fast
   hold register to s_cur_tready                none      none      none      none
   hold register to s_prv_tready                none      none      none      none
   hold register to output_register             none      none      none      none
   hold register to macro_enable                none      none      none      none
   s_cur_tready register to its port           1.271     1.016     2.353     0.309
   s_prv_tready register to its port           2.189     0.778     3.068     0.220
   through the clear pins, with the clear arcs enabled, not checked
   hold register to s_cur_tready              -1.300     3.464     1.263     1.337
   hold register to s_prv_tready               0.082     2.754     2.148     1.078
   hold register to output_register           -1.165     3.259     3.208     1.315
   hold register to macro_enable              -1.941     4.071     2.888     1.588
   HOLD PATHS FAIL

   64b2487                                  setup slow hold slow setup fast hold fast
   hold register to s_cur_tready               3.987     1.458     5.201     0.584
   hold register to s_prv_tready               4.025     1.461     5.255     0.545
   hold register to output_register            2.791     1.912     4.739     0.749
   hold register to macro_enable               1.599     2.066     4.311     0.724
   s_cur_tready register to its port           1.065     1.167     2.286     0.352
   s_prv_tready register to its port           2.148     0.804     3.010     0.269
   through the clear pins, with the clear arcs enabled, not checked
   hold register to s_cur_tready              -1.326     3.482     1.274     1.324
   hold register to s_prv_tready              -0.127     2.941     2.082     1.136
   hold register to output_register           -0.925     3.702     3.317     1.452
   hold register to macro_enable              -2.243     4.473     2.771     1.667
   HOLD PATHS PASS

On release 2.0 the clear of the flush reset reached ``s_cur_tready`` 1.300
ns after its budget at the slow corner, and the output register's input and
the macros' enables 1.165 and 1.941 ns after their setup time, so the
promises of edge ``S + 2`` held only where the clear was early enough. On
the new layout the synchronous paths meet at both corners. The clear still
arrives late, but the registers it clears are already low from the edge
before, and a macro samples its enable only at the clock edge.

The groups hold 1 register for each ``tready``, 43 of the output register
(``m_out_tvalid``, ``m_out_tlast``, ``m_out_tuser`` and the pixels) and the
12 macros' ``A_MEN``. The path from the start edge's own term
(``hold_start``, from the controller) is timed as before and is not in the
table. The check was seen to fail on release 2.0's layout, as above. It was
not run on a layout with one group's term removed.
