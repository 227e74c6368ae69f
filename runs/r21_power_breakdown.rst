r21: where the power goes on the release 1.0 layout
===================================================

The own power check now also splits each run's standard-cell power by unit and
the clock network by level, and lists every register clock gate with its
activity. r21 runs it on the release 1.0 layout (run r19's DEF and typical
SPEF) with the activity files that r19's ``make power`` wrote, so nothing was
simulated again::

   make power-breakdown CHECK_THREADS=2 \
     CHECK_DEF=<r19 build>/chebec_nlm/final/chebec_nlm.def \
     CHECK_SPEF=<r19 build>/chebec_nlm/final/chebec_nlm.typ_1p20V_25C.spef \
     POWER_SAIF_DIR=<r19 build>/checks/power

The three figures are those of r19, and the rows add up to them::

   workload standard cells 163.009 mW, macros  9.491 mW, 385578 ns, activity on 100.0% of pins
   workload by unit: rows 163.005 mW, check's total 163.009 mW (rounding 0.0051) pass
   workload spare cells: 0, 0.000 mW, not in any unit
   workload clock network: 10156 cells 46.112 mW, clock group of the report 46.112 mW pass
   idle     by unit: rows 8.524 mW, check's total 8.524 mW (rounding 0.0001) pass
   spatial  by unit: rows 89.926 mW, check's total 89.925 mW (rounding 0.0006) pass

The report gives five significant digits, so the rows may differ from its
total by half of the last one. The reports are written to
``build/checks/power_breakdown`` as ``power_<run>_units.rpt``, ``_clock.rpt``,
``_gates.rpt``, ``_registers.rpt`` and ``_gating.rpt``.

How units are found
-------------------

Synthesis kept the hierarchy of the lanes only. Elsewhere only the flip-flops,
their tie cells and the clock gates carry the unit in their names, while
33,283 logic cells and about 20,000 repair buffers have none. Each unnamed cell
takes the unit that most of its loads have, nearest loads first, so a cone of
logic counts with the registers, gates, SRAMs or ports that take its result.
A top-level register gate takes the unit of most of its flip-flops. In 24
passes this labelled 53,465 cells and left 25 (0.002 mW) as top-level glue.
Logic between two flattened units counts with the one that loads it. Clock
buffers, inverters and gates form one row, which must equal the report's
clock group. Cells whose names start with ``spare_`` have a row of their own
outside every unit (none today).

Table 1. Standard-cell power by unit, typical corner, in mW.

==========================  =======  =====  ========  =====  =======
Unit                        cells    flops  workload  idle   spatial
==========================  =======  =====  ========  =====  =======
lane 0                      8,591    647    8.368     0.032  8.358
lane 1                      8,519    647    8.213     0.032  8.222
lane 2                      8,541    647    8.600     0.032  8.564
lane 3                      8,451    647    8.034     0.032  8.041
lane 4                      8,470    647    8.143     0.032  8.142
lane 5                      8,644    647    8.587     0.032  0.032
lane 6                      8,547    647    8.281     0.032  0.032
lane 7                      8,496    647    8.569     0.032  0.032
lane 8                      8,481    647    8.267     0.032  0.034
lane 9                      8,394    647    8.081     0.032  0.033
lanes, summed               85,134   6,470  83.142    0.321  41.490
window 0 (current frame)    21,677   3,479  12.575    0.006  12.190
window 1 (previous frame)   19,222   2,979  10.815    0.005  0.521
line buffer 0               4,996    424    0.886     0.049  0.886
line buffer 1               4,848    424    0.852     0.049  0.072
accumulator                 6,695    674    5.229     0.040  3.831
normalizer                  3,239    418    1.093     0.021  1.047
sequencer                   3,675    740    1.603     0.719  1.420
stream front end            2,962    904    0.413     1.420  0.641
output stage                1,463    392    0.283     0.051  0.281
clock network               10,156   0      46.112    5.843  27.546
top-level glue              25       0      0.002     0.000  0.002
fill, tap and antenna       394,081  0      0.000     0.000  0.000
spare cells                 0        0      0.000     0.000  0.000
total                                       163.009   8.524  89.925
==========================  =======  =====  ========  =====  =======

The lanes take 51% of the workload and the clock network 28%. In the
spatial-only run lanes 5 to 9, window 1 and line buffer 1 (the previous
frame) fall to their leakage and clock-gate share. Each lane row
holds the lane's own logic and flip-flops, and its gates are in the clock
row. Macros (9.491 mW in the workload) are not standard cells and stay out of
the rows.

Clock network by level
----------------------

The clock is traced from the ``clk`` port through buffers, inverters and clock
gates (CLK to GCLK) to every flip-flop and SRAM. The trace reached all 16,904
flip-flops and 12 SRAM clock pins and ended nowhere else. A gate with further
gates below it is a unit gate, the others are register gates (2,115 inserted
by synthesis and the 12 capture gates of the SRAM wrappers). Buffers above the
unit gates form the trunk, buffers between a unit gate and register gates the
gated branch, and buffers that lead only to flip-flops are leaf buffers,
wherever they hang. Wire and pin capacitance are those of the nets that the
level drives, from the SPEF. Wire length is the routed length in the DEF,
without vias.

Table 2. Clock network by level, workload run.

====================  ======  ========  =========  ========  =======  =======  ========  =====  ==========
Level                 cells   internal  switching  total     idle     spatial  wire cap  pin    wire
                              (mW)      (mW)       (mW)      (mW)     (mW)     (pF)      (pF)   (mm)
====================  ======  ========  =========  ========  =======  =======  ========  =====  ==========
trunk                 165     1.311     1.330      2.640     2.640    2.640    3.87      1.95   33.3
unit gates            23      0.097     0.062      0.159     0.064    0.114    0.05      0.30   0.4
gated branch          746     5.508     6.918      12.426    0.167    7.198    16.23     16.12  135.5
register gates        2,127   7.797     1.325      9.123     0.373    5.085    2.36      9.33   17.8
leaf buffers          7,079   4.358     16.824     21.183    2.019    11.929   66.01     84.86  549.4
flip-flop clock pins  16,904  29.397    n/a        29.397    0.145    15.343   n/a       n/a    n/a
SRAM branch           16      0.372     0.207      0.579     0.579    0.579    0.61      0.29   5.1
total                                              75.509    5.988    42.889
====================  ======  ========  =========  ========  =======  =======  ========  =====  ==========

Every level but the flip-flop clock pins belongs to the report's clock group
(46.112 mW). The flip-flops' clock pins (29.397 mW) are part of the
sequential group, so the clock costs 75.5 mW of the 163.0 mW workload in all.
Leakage is below 0.002 mW on every level. The trunk counts the ``clk`` port's
net too. The traced wire is 741 mm, against the 806 mm of clock wire given for
r18. The difference was not traced.

The timer gives internal power by instance, not by pin, so the clock pins'
share is found by instance with the timer's own model. For each flip-flop the
Q output's toggles are first set to zero, which takes out the Q arcs, and then
the CLK pin's toggles too. The internal power that goes in the second step is
the energy of the Liberty ``internal_power`` groups of the CLK pin at the
pin's slew, weighted by their ``when`` states, times the clock pin's toggles.
Toggles and duties are restored afterwards. This leaves out the energy of Q
changes (CLK to Q arcs), the internal power of the D and scan pins, and
leakage, all of which stay in the sequential group. The ``when`` states are
weighted by the duties of D, Q and the scan pins as if they were
independent. For ``g_frame[0].u_window.early[6][128]`` this gives 0.686 uW
at 63.7 toggles per us, 10.8 fJ a toggle, where the Liberty tables give 10.5
to 10.9 fJ at its 0.051 ns slew for the states that occur with scan off.

Register clock gates and activity
---------------------------------

From the workload run, for every register gate: the share of clock cycles in
which it is open (toggles of GCLK against those of ``clk``), its flip-flops,
and the mean share of cycles in which their Q changes. A flip-flop's clock-pin
power is split by the share of its clocked cycles in which Q does not change
(unused in the tables).

Table 3a. Clock gating by unit, workload run.

=================  =====  ===============  ==========  =======  ======  =====  =====  ======  ==========  =============
Unit               gates  flops, behind    unit gate   no gate  open    Q      pins   unused  logic       logic while
                          register gates   only                 (%)     (%)    (mW)   (mW)    (mW)        closed (mW)
=================  =====  ===============  ==========  =======  ======  =====  =====  ======  ==========  =============
each lane          85     638              0           9        99.60   29.1   2.19   1.53    3.73-4.18   0.015-0.017
window 0           452    3,474            5           0        26.48   8.58   3.18   2.15    4.68        3.44
window 1           380    2,974            5           0        24.78   9.58   2.55   1.56    3.98        3.00
line buffer 0      22     410              0           14       12.60   3.53   0.14   0.09    0.49        0.43
line buffer 1      22     410              0           14       12.60   3.55   0.14   0.09    0.46        0.40
accumulator        85     663              0           11       37.12   10.57  0.83   0.58    2.99        1.88
normalizer         52     412              0           6        21.07   8.40   0.28   0.17    0.37        0.29
sequencer          75     531              0           209      43.30   3.71   0.39   0.33    0.19        0.11
stream front end   124    843              0           61       7.87    0.68   0.04   0.02    0.06        0.05
output stage       70     378              0           14       4.64    0.71   0.01   0.01    0.10        0.10
all                       16,475           10          419                     29.40  20.27   52.45       9.85
=================  =====  ===============  ==========  =======  ======  =====  =====  ======  ==========  =============

Open shares are flip-flop weighted, and a flip-flop behind no gate counts as
open. 429 flip-flops are behind no register gate: 419 behind no gate at all
(the 97.5% of the clock gating check) and 10 in the windows behind a unit gate
only.

The last column is an estimate. The activity file holds toggle counts, not
their order in time, so the logic power of a unit (its cells but its
flip-flops) is shared out in proportion to the cycles in which its
flip-flops' clocks are stopped. It assumes that logic toggles as often in
those cycles as in others. A cone whose inputs hold still while its registers
are closed costs less than this, and a cone that keeps toggling costs as
much. On this reading the windows and the accumulator spend up to 8.3 mW in
logic whose results no register takes. The lanes' gates are open in 99.6% of
the workload's cycles, because every lane scores a candidate in every cycle, so
their gates save nothing in this run. The lanes' flip-flops still spend 15.3
mW of clock-pin power in cycles in which Q does not change.

Table 3b. The 20 register groups with the most clock-pin power in cycles
without a Q change, workload run. Lane groups are summed over the ten lanes.

==========================================  ========  =====  =====  =====  =====  =====  ======
Register group                              Unit      flops  gates  open   Q      pins   unused
                                                                    (%)    (%)    (mW)   (mW)
==========================================  ========  =====  =====  =====  =====  =====  ======
``g_lane[*].u_lane.square``                 lanes     1,800  230    99.59  31.97  6.155  4.175
``g_lane[*].u_lane.magnitude``              lanes     900    120    99.59  38.23  3.087  1.900
``g_lane[*].u_lane.product_high``           lanes     310    50     99.59  4.50   1.054  1.006
``g_frame[0].u_window.cand_patch``          window 0  450    57     99.59  43.26  1.549  0.876
``g_frame[1].u_window.cand_patch``          window 1  450    57     99.59  44.00  1.549  0.864
``g_lane[*].u_lane.weighted_pixel``         lanes     260    40     99.59  27.95  0.890  0.640
``g_lane[*].u_lane.product_low``            lanes     240    40     99.59  34.37  0.823  0.538
``g_lane[*].u_lane.ssd``                    lanes     240    30     99.59  37.40  0.823  0.513
``g_lane[*].u_lane.step``                   lanes     160    30     99.59  20.37  0.547  0.435
``g_frame[0].u_window.early``               window 0  910    114    19.92  6.48   0.625  0.421
``g_frame[1].u_window.early``               window 1  910    114    19.92  6.58   0.625  0.418
``g_lane[*].u_lane.upper``                  lanes     160    30     99.59  28.02  0.549  0.394
``g_lane[*].u_lane.weight_9``               lanes     160    30     99.59  29.44  0.548  0.386
``g_lane[*].u_lane.weight``                 lanes     160    30     99.59  29.44  0.548  0.386
``g_lane[*].u_lane.code_4``                 lanes     140    20     99.59  20.80  0.479  0.378
``g_lane[*].u_lane.code_3``                 lanes     140    30     99.59  20.80  0.479  0.378
``g_lane[*].u_lane.code_2``                 lanes     140    30     99.59  20.80  0.479  0.378
``g_lane[*].u_lane.distance``               lanes     140    20     99.59  34.64  0.480  0.313
``g_frame[0].u_window.ref_patch_temporal``  window 0  90     12     99.59  8.69   0.310  0.283
``g_frame[0].u_window.ref_patch``           window 0  90     12     99.59  8.69   0.310  0.283
==========================================  ========  =====  =====  =====  =====  =====  ======

These 20 groups hold 15.0 of the 20.3 mW. Next come the lanes' ``scale_3`` to
``scale_6`` (80 flip-flops each, 0.27 mW each), whose Q never changed in the
run while their gates were open in 99.6% of the cycles.

The sign-off command's figure
-----------------------------

The sign-off command reports 201.4 mW on this layout, against the check's
163.009 mW plus 9.491 mW of macros (172.500 mW). Its power step (in
``signoff/full/power`` of the run) reads the routed database, its own typical
extraction and a port file (20 fF on every output, driving cells on the
inputs), but no clock, and sets the toggles and duty of every pin from its
own activity run. It then sums the power of every leaf instance, the twelve
SRAMs included. Its activity run is the bench's workload test (seed 1, 6.25
ns period, the whole run) on its own flat copy of the routed netlist in
Verilator, zero-delay, from a random start (``--x-initial unique``), and it
counts a change only once time moves on, so zero-time glitches do not count.
The check's activity is the same test in the simulator on the routed netlist
from a random start, zero-delay (``-nospecify``), read by net, with the
clocks propagated, at the same typical corner.

Joined instance by instance, the two differ only in internal power:

Table 4. Sign-off against the check, workload, in mW.

========================  ========  ========  ==========  ==================
Cells                     check     sign-off  difference  internal power
========================  ========  ========  ==========  ==================
flip-flops                64.439    92.669    +28.230     +28.245
clock gates               9.283     9.575     +0.292      +0.292
clock buffers, inverters  36.829    36.828    0.000       0.000
other logic               52.455    52.868    +0.413      +0.434
SRAM macros               9.491     9.491     0.000       0.000
total                     172.500   201.432   +28.932
========================  ========  ========  ==========  ==================

Switching power agrees within 0.02 mW in every class, so the toggles and
capacitances are the same. The check's script, unchanged and with the same
activity files, gives 191.887 mW of standard cells when it runs in OpenROAD
26Q2, the timer that the sign-off command runs, against 163.009 mW in the
router's timer (flip-flop internal 83.030 against 54.852 mW). So 28.88 mW of
the 28.93 mW come from the timer's model of internal power, and 0.05 mW from
the activity run and the extraction, which were not split further.

The kit's flip-flops give the CLK pin ``internal_power`` groups for
particular states (``when``) and one group without a state, for the states
that the others leave out. On the flip-flop above, with Q and D high 44% of
the time, the router's timer prices a clock toggle at 10.8 fJ, which is the
groups weighted by the probability of their states. OpenROAD prices it at
16.3 fJ, which equals the same weighted sum (0.507 of 10.7 fJ) plus the
stateless group at full weight (10.75 fJ). It also prices the D pin at 1.9
times and the Q arcs at 1.3 times the router's figure. The check's figure is
therefore the one that follows the Liberty tables, and the sign-off figure
counts the stateless groups once more. This rests on one flip-flop worked by
hand, and the internal power of the clock gates and logic cells (+0.73 mW) was
not traced to its groups.

Not checked
-----------

The activity files are r19's. Nothing was simulated for this record, and the
per-cycle order of toggles is not known, so the logic power while gates are
closed is an estimate. Unit labels from loads were not compared against a
hierarchical synthesis. Clock-pin power was worked out by hand from the
Liberty tables for one flip-flop only. The 0.05 mW between the sign-off
command and the check in OpenROAD was not split between activity and
extraction. A run with the clock net taken out of the idle activity file
ended in ``POWER FAIL`` with ``power: the idle run gives no toggles of the
clock net clk``, as it should.
