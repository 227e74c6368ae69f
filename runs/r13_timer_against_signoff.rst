r13: the flow's timer against sign-off
=======================================

Layout of run r07 (commit 5bebcbd) for the comparison, then the flow of
commit 48b7bea on the same RTL (6781f7e), built at eight threads.

Before this run the flow timed the routed block on the router's own
extraction, with one capacitance for both corners and both corners loaded in
one session. On r07 it read setup 0.146 ns better than sign-off at the slow
corner and hold 0.042 ns better at the fast one, and the repair stage carried
margins of 0.4 ns on setup and 70% on slew to make up for it.

Diagnosis
---------

The ten worst setup and the ten worst hold paths of sign-off, at the slow and
fast corners in both modes (80 paths), were reported stage by stage in the
router's timer, once on the sign-off command's own SPEF files and once on the
flow's parasitics (``scripts/path_compare.tcl`` and ``.py``).

On the sign-off SPEF files the router's timer gave sign-off's worst slacks to
the picosecond in func mode (slow setup 0.036, slow hold 0.298, fast hold
0.057 ns). The timer, the cell delays, the derates and the SRAM's Liberty are
therefore not the difference. Two terms are:

* Capacitance. Sign-off scales the kit's nominal extraction by 1.12 for its
  max RC corner (slow) and 0.88 for its min RC corner (fast), in the SPEF
  header. The flow used 1.0 at both.
* Resistance. Net by net the router's extraction gave the same capacitance
  (clock net ``clknet_1_0_0__001031_``: 176.7 fF against 177.4 fF) but less
  than half the resistance (717 ohm against 1,623 ohm). Sign-off prices
  every via cut at the technology LEF's 20 ohm, so each pin access through
  Via1 and Via2 adds 40 ohm, where the router's extraction put 4 to 16 ohm.
  The wire delay into each clock buffer input read 30 to 60% of sign-off's,
  and the launch and capture clock arrivals 50 to 150 ps early, unevenly.

Worst of the listed paths, router's timer, sign-off SPEF against the flow's
parasitics (ns):

==========================  =========  =====================  ======================
Mode, corner, check         sign-off   router extraction,     same, resistance from
                            SPEF       capacitance scaled     the technology LEF
==========================  =========  =====================  ======================
func slow setup             0.0359     0.0526 (+0.017)        0.0035 (-0.032)
func fast hold              0.0568     0.1137 (+0.057)        0.0926 (+0.036)
shift slow setup            25.1738    25.1869 (+0.013)       25.1594 (-0.014)
shift fast hold             0.0463     0.0479 (+0.002)        0.0439 (-0.002)
==========================  =========  =====================  ======================

Neither setting of the router's extraction came within 20 ps at both
corners. The shift-mode reference here is 0.0463 ns, not sign-off's 0.057:
with both corners in one session the removal check from ``rst_n``, whose
budget counts from the mean clock arrival, read 21 ps worse than sign-off's
session with one corner.

Fix
---

``flow/extract.tcl`` runs sign-off's extraction (OpenROAD, the kit's rules,
20 ohm a cut, nominal corner) on the routed DEF and writes one SPEF for each
RC corner with the capacitance scaled as sign-off scales it. Its SPEF equals
sign-off's line for line after the header. The repair stage reads the slow
and fast files before it repairs, and the final stage times each mode at each
corner in a session of its own (``flow/timing_report.tcl``). The repair
margins fall to 0.05 ns on setup and 20% on slew and capacitance, which cover
only the nets that the repair reroutes and times on global routes until the
stage ends. The margins of the stages before routing stay (0.15 ns on setup
and 70% on slew), because those stages time estimated wires.

Result
------

Layout built by the fixed flow (run r13, commit 48b7bea), flow's final timing
against a sign-off run of the slack and electrical checks on the same layout
(ns, setup / hold):

=============  =================  =================  ==============
Mode, corner   flow               sign-off           difference
=============  =================  =================  ==============
func slow      0.067 / 0.280      0.0681 / 0.2799    0.001 / 0.000
func typ       1.859 / 0.176      1.8591 / 0.1754    0.000 / 0.001
func fast      2.246 / 0.100      2.2457 / 0.0999    0.000 / 0.000
shift slow     25.158 / 0.200     25.1588 / 0.2004   0.001 / 0.000
shift typ      26.943 / 0.109     26.9439 / 0.1096   0.001 / 0.001
shift fast     27.954 / 0.066     27.9541 / 0.0668   0.000 / 0.001
=============  =================  =================  ==============

The flow and sign-off agree within 1 ps in every mode and corner, against
146 ps before. The repair stage read -0.168 ns before it repaired and left
+0.067 ns, with 508 hold buffers.

On the release layout (r18) the slow corner and every hold figure still
agreed within 1 ps, but the setup WNS at the typical and fast corners did
not: 1.760 against 1.860 ns (typical) and 2.212 against 2.291 ns (fast), both
on the output port ``s_cur_tready``. The port budget counts from the register
whose clock arrival is nearest the mean, which the sign-off command's SDC
helper picks in the session. Run in the router's timer the helper picked
``g_lane[3].u_lane.magnitude[59]`` (1.427 ns at the typical corner), and in
sign-off's ``g_frame[0].u_window.incoming_store[2][6]`` (1.577 ns), so the
router read the port 0.1 ns tighter. Reading the SPEF again after the
constraints changed nothing. The final stage's six timing sessions now run
in OpenROAD on the final DEF, the timer that sign-off runs (commit 238181b),
and give sign-off's figures in all twelve places:

=============  =================  =================
Mode, corner   flow (setup/hold)  sign-off, r19
=============  =================  =================
func slow      0.062 / 0.301      0.0618 / 0.3010
func typ       1.860 / 0.185      1.8603 / 0.1848
func fast      2.291 / 0.107      2.2907 / 0.1072
shift slow     23.881 / 0.133     23.8806 / 0.1331
shift typ      26.161 / 0.059     26.1608 / 0.0593
shift fast     27.444 / 0.022     27.4437 / 0.0220
=============  =================  =================

The repair stage and the routed design check still time in the router,
with both corners in one session; there the ports read up to 0.1 ns tighter
at the typical and fast corners, which is on the safe side.

Not checked
-----------

Crosstalk is in neither timer. The repair stage still times the rerouted
nets on global routes until its end, so its own summary is not a sign-off
figure; the final stage's is.
