Chebec-NLM releases
===================

A release of ``chebec_nlm`` is a commit of this repository whose layout was
built from a clean checkout and judged by the sign-off command with the
release bars (``--release``) in one release run. Release 2.1 is the
design that this repository builds. Every earlier release is built again
from its own commit, and its final DEF is compared with that of its release
run.

=======  ====================  ===============================  ===============================================
Release  Commit                Release run                      Change
=======  ====================  ===============================  ===============================================
2.1      bd25aac               r51, extra DRC rules r52         self-test start and stop mended, new layout
2.0.1    5549aa2               r48                              release 2.0 as the repository's one design
2.0      d29daea               r41, extra DRC rules r42         memory self-test of the twelve SRAMs
1.3      f5d3b0c               r38, again r43, the grade's      release 1.2 and its 180 MHz grade
                                extra DRC rules r39
1.2      76574e6               r33, extra DRC rules r44         metal-only change ``frame_tlast``
1.1      b3efa82 (RTL of       r30, extra DRC rules r29         power recovery, spare cells, hold in both
         f792dc4)                                               modes, global routing
1.0      eb9d65d (RTL of       r19                              the first signed-off layout
         9a5e6f3)
=======  ====================  ===============================  ===============================================

The released final DEFs have these hashes:

=============  ===============================================  ================================================================
Release        Final DEF, as built at the release commit        sha256
=============  ===============================================  ================================================================
1.1            ``build/chebec_nlm/final/chebec_nlm.def``        ``62d2acff66d3da6da0f06924b9cd04da1a75ac8e5585440ff5aba66a4bab2ced``
1.2, 1.3       ``build/chebec_nlm_frame_tlast/final/``          ``543ea48acd5a44900f8c426bf62b5242fad4208b77c676bc12c245eb874196ca``
               ``chebec_nlm.def``
1.3, grade     ``build/chebec_nlm_180/final/chebec_nlm.def``    ``bd70a320d775e62bafacac072cf27df41b4c7bb53102aa580345400ed8b2c44b``
2.0            ``build/chebec_nlm_bist/final/chebec_nlm.def``   ``dd81f7bf91fcd24e8cd0788e127268f910c84695bc78fee4b0f4d96bcfc0d286``
2.0.1          ``build/chebec_nlm/final/chebec_nlm.def``        2.0's
2.1            ``build/chebec_nlm/final/chebec_nlm.def``        ``a30c65c53d52cbccb7f95f76fc25a2ed5aea2f4951abc4c09bfd5ede3a1ea908``
=============  ===============================================  ================================================================

Building and signing off an earlier release
-------------------------------------------

``make release-layouts`` builds releases 1.1, 1.2, 1.3 and 2.0, each from its
release commit in a git work tree of its own under ``build/releases`` (for
example ``build/releases/1.3``) by that commit's own make, and compares
their final DEFs with the hashes above. Release 1.3's tree builds 1.2's
layout and the grade. Release 1.0 is not built. A work tree left by an
earlier run is used again only when it is a clean tree of the release
commit. The target is not part of CI. Each tree builds at ``THREADS``
threads, so ``make -j 4 release-layouts THREADS=3`` builds the four side by
side, and ``make release-1.3`` builds one of them (run r45).

A release is signed off again from its own commit, by that commit's own
``make signoff`` with the release bars, in a clean checkout of the release
commit placed beside this one. For release 1.3::

   git worktree add ../chebec-1.3 f5d3b0c
   cd ../chebec-1.3
   make signoff SIGNOFF_FLAGS="--release"

At f5d3b0c this signs off 1.1, the 1.2 change and the grade, and at d29daea
it signs off release 2.0. The README at each release commit names that
release's command and the thread settings of its release run. The sign-off
command's lock check compares the checkout with the specification's locked
files, which now hold 2.1's bench, limits and 13 of its RTL files. An
earlier release passes that check only against the locked files of its own
time, and has not been signed off again since they changed.

A release run of a block of over 10,000 cells leaves out the kit's extra
DRC rules. They run on a built layout with ``signoff run
signoff/CONFIG.toml --only drc -j 5 --out build/signoff/NAME``, about two
hours alone. They ran on the layouts of 1.1 (r29, 862 rules, no marker), the
grade (r39, 862 rules, no marker, 105 minutes alone), 2.0 (r42, 862 rules,
no marker, 112 minutes alone) and 1.2 (r44, 862 rules, no marker, 117
minutes beside the release run r43). A layout that changes needs such a run
again.

Release 2.1
-----------

Release 2.1 mends the start and the stop of the memory self-test and is a
new layout built from the mended RTL, with release 2.0's outline, ports,
pins and pin order. It is commit bd25aac, signed off by the release run
r51 from a clean checkout of it (``make -j 2 signoff THREADS=6
SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release -v"``). The README gives its
targets and results.

- A rise of ``mbist_start`` counts only if the controller was idle at the
  edge that sampled it, so a rise is taken again from edge ``E + 1`` on.
  In 2.0 a rise sampled at the return edge ``E`` started a second run.
- Both ``tready`` registers, the output register's load and every macro's
  functional enable stop from edge ``S + 2`` on a synchronous term of the
  hold register, on paths that the timer checks. In 2.0 the stop rested on
  the asynchronous clear of the function's reset, which no timing check
  follows, and the clear arrived up to 1.941 ns after the setup time of
  its slowest end at the slow corner (``make hold-paths``, run r49).
- The spare step adds groups wherever a point of the array lies beyond
  the reach of the coverage groups (157 groups in all).

``make hold-paths`` joined CI and ``make signoff``. The frozen check starts
from release 2.0's final DEF again, since the layout is no longer 2.0's.
The steps of 2.0.1's sign-off that compared its layout with 2.0's
(``make layout-as-2.0`` and ``make frozen-start``) run at its commit
5549aa2. No change of 2.1 was made as an ECO or a metal-only change, and the
flow's post-route repair stage stays as it was.

=============================  ===================  ===================
Figure                         2.0.1 (r48)          2.1 (r51)
=============================  ===================  ===================
setup, slow corner             +0.423 ns            +0.488 ns
hold, fast corner              +0.103 ns            +0.104 ns
workload power (own)           142.99 mW            143.31 mW
self-test power                103.99 mW            103.97 mW
IR drop, workload              0.114% / 0.114%      0.145% / 0.108%
IR drop, self-test             0.117% / 0.123%      0.140% / 0.103%
utilization with spares        68.09%               68.08%
spare groups                   155                  157
global route overflow          74 / 71              93 / 88
synthesized cells              125,461              125,537
mutants caught                 28 of 30             28 of 30
=============================  ===================  ===================

The kit's extra DRC rules ran on 2.1's final DEF in r52 (862 rules, no
marker). CI ran on 5b0323e from a clean checkout with an empty home in
2,132 s, beside the first attempt of r51, which was ended for lack of
memory beside r52 and is recorded there.

Release 2.0.1
-------------

Release 2.0.1 makes release 2.0 the repository's one design, with the same
function and the same layout. Its final DEF is release 2.0's byte for byte
(run r46). Release 2.0.1 is commit 5549aa2, signed off by the release run
r48 from a clean checkout of it (``make -j 2 signoff THREADS=6
SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release -v"``, 77 minutes): SIGNOFF PASS
for ``chebec_nlm`` with 31 checks passed, every own check passing with
2.0's figures, and the hand-off views built and checked (33 of 33). A first
release run on 85d2015 failed one check, because the frozen check then
started from 2.0's final DEF, which the sign-off command takes as no start
while it equals the final layout. Its targets are release 2.0's, and the
README gives its results. The commits after 5549aa2 change only
documents and records.

Until 2.0.1 the repository kept release 1.1's ``rtl/`` and ``tb/``, built
2.0 from whole-file copies in ``bist/rtl`` and from patches
(``eco/frame_tlast`` and ``bist/bench.patch``) in ``build/chebec_nlm_bist``,
and built five configurations side by side. From 2.0.1 on:

- ``rtl/`` holds the 20 files from which 2.0 was built. These are 1.1's
  files with the ``frame_tlast`` change, the self-test's ``nlm_mbist``,
  ``nlm_mbist_strip``, ``nlm_mbist_check`` and ``nlm_mbist_reset``, and
  2.0's ``chebec_nlm``, ``nlm_line_buffer``, ``nlm_line_sram``,
  ``nlm_stream_in`` and ``nlm_stream_out``. ``tb/chebec_nlm_tb.sv`` is 2.0's
  bench, and ``model/`` is unchanged.
- ``tests/`` holds the project's own benches: the reset and scan benches with
  the self-test's ports, the fault bench, the monitor of the macros' test
  port, the monitor of the previous-frame lanes, and the model check with
  its cases.
- ``constraints/func.sdc`` and ``constraints/shift.sdc`` are 2.0's, and
  ``flow/settings.tcl`` holds 2.0's settings by stage.
- ``signoff/chebec_nlm.toml`` is the one sign-off configuration, with 2.0's
  settings. Its ``[frozen]`` table keeps the ports, pins, pin order and
  outline of release 2.0, built from d29daea in ``build/releases/2.0``, so
  that the hand-off abstract stays fixed for later changes. The sign-off
  command takes no start that equals the final layout, and 2.0.1's final
  DEF is 2.0's, so the check starts from 2.0's placed DEF. ``make
  frozen-start`` checks that its die area, rows and pins are those of 2.0's
  final DEF (241 pins, 865 rows). ``signoff/chebec_nlm.limits.toml`` holds the specification's
  limits with the ``mbist_*`` budgets (3.1 ns in ``func``, 10 ns in
  ``shift``), and ``signoff/chebec_nlm_selftest.toml`` measures power and IR
  drop on a self-test run. ``design.json`` is the one design description.
- The build folder is ``build/chebec_nlm``.

``make signoff`` builds release 2.0 from d29daea in ``build/releases/2.0``
and compares its final DEF with the released hash, builds this design to
GDS and checks that its final DEF is 2.0's (``layout-as-2.0``) and that the
frozen check's start holds 2.0's abstract (``frozen-start``). It then runs
equivalence, the clock report, the routed design check, the own checks
(reset, scan, gated flip-flops, TopMetal2, spares, power), the macros'
clock pins, the previous-frame lanes' monitor, the views, the path classes,
the fault bench, the whole frame, the self-test's power and ``signoff run
signoff/chebec_nlm.toml``.

``flow/bist.tcl``, ``flow/frame_tlast.tcl``, ``flow/grade_180.tcl``,
``flow/select_copies.tcl``, ``flow/capture_skew.tcl``, ``constraints/bist``,
``constraints/grade_180``, ``eco/``, ``bist/``, ``grade_180/``, ``eco.mk``,
``grade.mk`` and ``bist.mk`` served only the earlier releases and stay in
their release commits. Records r40 to r44 name 2.0's files and targets as
they were at d29daea. They are now these:

====================================================  ==============================================
At d29daea (release 2.0)                              From 2.0.1
====================================================  ==============================================
``bist/rtl/*.sv`` and ``rtl/`` with patches           ``rtl/``
``bist/bench.patch`` on ``tb/chebec_nlm_tb.sv``       ``tb/chebec_nlm_tb.sv``
``bist/tests/*.sv``                                   ``tests/``
``constraints/bist/*.sdc``                            ``constraints/*.sdc``
``flow/bist.tcl``                                     ``flow/settings.tcl``
``bist/design.json``                                  ``design.json``
``signoff/chebec_nlm_bist.toml``                      ``signoff/chebec_nlm.toml``
``signoff/chebec_nlm_bist_selftest.toml``             ``signoff/chebec_nlm_selftest.toml``
``build/chebec_nlm_bist``                             ``build/chebec_nlm``
``make bist-final``                                   ``make final``
``make bist-function``, ``bist-bench``                ``make function``, ``make bench``
``make bist-early``                                   ``make early``
``make bist-equiv``                                   ``make equiv``
``make bist-checks``                                  ``make checks``, ``make views``
``make bist-clock-pins``                              ``make clock-pins``
``make bist-paths``                                   ``make path-classes``
``make bist-faults``                                  ``make faults``
``make bist-full-frame``                              ``make full-frame``
``make bist-power-selftest``                          ``make power-selftest``
``make bist-lef``                                     none, the sign-off command's frozen check
``make bist-signoff``                                 ``make signoff``
====================================================  ==============================================

Run r45 built the four earlier releases from their commits
(``make release-layouts``), r46 built this design's layout (``make final``)
and compared its final DEF with release 2.0's hash, r47 wrote
``runs/signoff.csv`` for this layout with ``--record``, and r48 is the
release run of 2.0.1. CI (``make ci``) ran on 5549aa2 from a clean checkout
with an empty home in 1,419 s, beside r48's sign-off command.

Release 2.0
-----------

Release 2.0 is commit d29daea. It adds a memory built-in self-test of the
twelve SRAMs to release 1.2's function, at 160 MHz in the outline of 1.x. A
chip test controller starts it on ``mbist_start`` and reads ``mbist_done``
and one fail bit per macro on ``mbist_fail``, three new ports on the south
edge. Every 1.x pin keeps its name, layer, shape and position. The self-test
runs March C- with a solid and a checkerboard background through the
macros' own test port in 5,129 cycles, and compares the data in the capture
banks that the function reads through (:doc:`interface` and
:doc:`specification`, Memory self-test, review findings B1 to B12 in
:doc:`design_review`). Releases 1.1 to 1.3 have none of these ports. Their
macros' BIST inputs are tied inactive, so they give no test access to the
memories. The 180 MHz grade stayed at release 1.3 without the self-test.
Paths and targets in this section are those of d29daea.

At d29daea ``rtl/`` was still 1.1's. 2.0's modules were in ``bist/rtl``, its
bench was ``bist/bench.patch`` on release 1.2's, and its layout was built by
the same flow with ``flow/bist.tcl`` and ``constraints/bist`` in
``build/chebec_nlm_bist`` (records r40 and r41). CI ran 2.0's bench
(``bist-bench``), its synthesis and placement with the floorplan check, and
``signoff run --early`` on its placed DEF (``bist-early``). ``make signoff``
built the layouts of 1.1, 1.2 and the 180 MHz grade again and checked that
their final DEFs were byte for byte those of their release runs
(``release-layouts``). It then built 2.0 to GDS (``bist-final``, which also
checked that each macro's two clock pins share one net of the macro branch)
and ran 2.0's own checks and the sign-off command on
``signoff/chebec_nlm_bist.toml`` (``make bist-signoff``: ``bist-equiv``,
``bist-checks`` with 2.0's reset and scan benches and the monitor at every
macro, ``bist-clock-pins``, ``bist-lef``, ``bist-paths``, ``bist-faults``,
``bist-full-frame``, a whole 512x512 frame at RTL, and
``bist-power-selftest``, the command's power and IR checks with the
self-test run as the workload). 2.0's views were built and checked into
``build/chebec_nlm_bist/views`` by ``make bist-checks``.

A clean checkout of commit d29daea passed ``make signoff`` with the release
bars, SIGNOFF PASS with nothing open for ``chebec_nlm_bist``, and the final
DEFs of 1.1, 1.2 and the grade were those of their release runs byte for
byte (run r41). The checkout was made at 0ef4adb and moved to d29daea, which
adds only 2.0's recorded figures, before the sign-off command ran. The
commits after d29daea up to b34a57a change only documents and records. The
kit's extra DRC rules, which a release run leaves out, ran on 2.0's final
layout alone and found no marker in 862 rules (run r42).

Release 2.0 against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's targets are the specification's, with the self-test's own
(:doc:`specification`, Targets with the self-test). Figures are from the
layout of record r40 (``make bist-final`` on commit 47572ff), which the
release run r41 rebuilt byte for byte, from the project's own check or the
sign-off command's as marked.

========================================  =======================  ==========================================
Target                                    Limit                    Release 2.0 (r40)
========================================  =======================  ==========================================
core clock, slow corner, ``func``         6.25 ns, WNS >= 0        +0.423 ns setup, TNS 0, 0 endpoints
                                                                   within 0.1 ns (1.2: +0.317)
hold at every corner, both modes          >= 0                     +0.103 ns (both modes, fast)
``mbist_*`` ports, 3.1 ns (``func``)      slack >= 0               +1.581 ns in, +1.473 ns out (slow)
workload standard-cell power              <= 145.1 mW              142.99 mW (own)
idle / spatial-only power of workload     <= 18% / <= 65%          5.0% / 54.6% (own)
flip-flops behind clock gates             >= 90%                   97.2%, 16,586 of 17,068 (own)
self-test power, cells and macros         stated                   103.99 mW: 76.84 mW macros, 27.15 mW
                                                                   cells (sign-off, self-test run)
static IR drop during the self-test       <= 3% per rail           0.117% VDD, 0.123% VSS (sign-off)
outline                                   that of 1.x (frozen)     4,912,385 um2, the 1.x outline
1.x pins                                  unchanged                227 kept (name, layer, shape, place,
                                                                   west order), 14 added on the south
                                                                   edge (own ``bist-lef``)
latency, throughput (self-test idle)      39 cycles, 5.0 a pixel   39, 4.999 (bench)
self-test run                             every bit, every macro   5,129 cycles; each injected fault
                                                                   class sets its macro's bit alone
                                                                   (own ``bist-faults``)
full scan, eight chains                   8 chains                 8 x 2,133 or 2,134, shift passes (own)
static IR drop per rail, workload         <= 3%                    0.114% VDD, 0.114% VSS (sign-off)
utilization in the outline                reported                 68.09% with spares (sign-off; 1.2: 68.0%)
bench coverage, lines and branches        90%                      100%, 100% (one exclusion, as 1.2)
kit's DRC deck with the extra rules       no marker                862 rules, no marker (r42)
sign-off                                  SIGNOFF PASS             SIGNOFF PASS, release bars (r41)
========================================  =======================  ==========================================

Two mutants survive the sign-off bench (28 of 30 in all, 20 of 20 in
control): an address bit stuck in the checkerboard data and a missing reset
of a strip stage's read enable. Neither shows at the ports with a fault-free
memory. The fault bench's check of the background words and the reset
bench's check of the test port's enables catch them.

Release 1.2 and 2.0 side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack in ns from the final stage's timing, one mode and corner per session
as sign-off times it, power from the own check's three runs at the typical
corner, clock figures from ``make clock-report`` and ``make power``'s clock
levels, 2.0's from record r40.

==============================================  ==================  ==================
Figure                                          1.2 (r31, r33)      2.0 (r40)
==============================================  ==================  ==================
setup, func slow / typical / fast               +0.317 / +2.022 /   +0.423 / +1.987 /
                                                +2.362              +2.331
hold, func slow / typical / fast                +0.315 / +0.189 /   +0.299 / +0.185 /
                                                +0.103              +0.103
setup, shift slow / typical / fast              +24.622 / +26.634   +23.873 / +26.123
                                                / +27.769           / +27.416
hold, shift slow / typical / fast               +0.315 / +0.189 /   +0.299 / +0.185 /
                                                +0.103              +0.103
workload power, standard cells (mW)             142.269             142.988
sequential / combinational / clock group (mW)   61.653 / 52.209 /   62.285 / 50.407 /
                                                28.408              30.294
idle / spatial-only power (mW)                  6.634 / 77.146      7.213 / 78.135
idle / spatial-only share of full load          4.7% / 54.2%        5.0% / 54.6%
SRAM macros, workload (mW)                      9.491               9.492
self-test run, cells / macros (mW, sign-off)    n/a                 27.15 / 76.84
self-test IR drop, VDD / VSS                    n/a                 0.117% / 0.123%
synthesized cells, macros aside                 123,583 (patched)   125,461
flip-flops                                      16,904              17,068
utilization with spares (sign-off)              68.0%               68.09%
scan chains                                     8 x 2,113           8 x 2,133 or 2,134
clock cells, gates included                     4,378               4,484
mean insertion delay, slow / fast (ns)          2.559 / 1.092       2.437 / 1.062
global skew, slow / fast (ns)                   0.249 / 0.152       0.304 / 0.180
SRAM lead, slow / fast (ns)                     0.658 / 0.211       0.510 / 0.182
global route overflow, first / after repair     7 / 12              74 / 71
abstract                                        as 1.1's            1.x pins kept, 14 added,
                                                                    antenna figures differ
==============================================  ==================  ==================

Each macro's ``A_CLK`` and ``A_BIST_CLK`` are on one net of the macro
branch, and the clock report lists both at both corners (``make
bist-clock-pins``, ``make clock-report``). The self-test's figures come from
the bench's self-test run, counted from the taken start to ``mbist_done``.

Views of 2.0
~~~~~~~~~~~~

An integrator who held the views of 1.2 and moved to 2.0 replaced every
view, since 2.0 is a new implementation in the same outline:

==============================  ======================================================
View                            Change in 2.0
==============================  ======================================================
``chebec_nlm.gds``              every layer
``chebec_nlm.lef``              the same outline and 1.x pins, with their names,
                                layers, shapes and positions; 14 new pins
                                (``mbist_start``, ``mbist_done``,
                                ``mbist_fail[11:0]``) on Metal4 at the south edge,
                                east of the 1.x south pins at the same pitch; the
                                pins' antenna figures differ
``chebec_nlm_<corner>.lib``     the new pins with their arcs; new arc values
``chebec_nlm.v``,               a new netlist with the new ports
``chebec_nlm_lvs.v``
``chebec_nlm.<corner>.spef``    new parasitics
``chebec_nlm_func.sdc``,        the block's constraints and the ``mbist_*`` port
``chebec_nlm_shift.sdc``        budgets; a bound on the macros' ``A_BIST_EN`` pins
``chebec_nlm_pins.csv``         the 14 new pins added
==============================  ======================================================

The supply connection on TopMetal1, the port budgets of the 1.x ports, the
scan pins, the reset and its synchronizer, and the interface of release 1.2
stayed. The scan chains became 2,133 and 2,134 flip-flops long, 17,068 in
all.

Release 1.3
-----------

Release 1.3 is commit f5d3b0c: release 1.2 and a 180 MHz grade of it,
``chebec_nlm_180``. The grade runs release 1.2's function at 5.555 ns
(36 Mpixel/s, 137 frames/s at 512x512) and drops into the place of the
160 MHz block, with the same outline, ports, pins and pin order. It was
built by the same flow on all layers with settings of its own
(``flow/grade_180.tcl``, ``constraints/grade_180/func.sdc``) in
``build/chebec_nlm_180``, beside the 160 MHz block, whose releases 1.1 and
1.2 still built byte for byte as they were released. Paths and targets in
this section are those of f5d3b0c.

At f5d3b0c ``make signoff`` built and signed off all three configurations,
and from release 2.0's commits on ``make signoff-1.3`` did. It built
everything of release 1.3 to GDS, ran the project's own checks (``make
clock-report route-check checks views``) and then the whole sign-off
command, first for release 1.1, then for the 1.2 change (``make
eco-signoff``: ``eco-final``, ``eco-equiv``, ``eco-checks``, ``eco-paths``,
``eco-bench-cross`` and the command on
``signoff/chebec_nlm_frame_tlast.toml``), then checked that the final DEFs of
1.1 and 1.2 were byte for byte those of their release runs
(``release-layouts``), and last the grade (``make grade-signoff``:
``grade-final``, ``grade-equiv``, ``grade-checks``, ``grade-lef``,
``grade-paths`` and the command on ``signoff/chebec_nlm_180.toml``). CI ran
the grade's bench (``grade-bench``), its synthesis and placement with the
floorplan check, and ``signoff run --early`` on its placed DEF
(``grade-early``).

A clean checkout of commit f5d3b0c passed the whole sign-off with the release
bars in one command, SIGNOFF PASS with nothing open for 1.1, the 1.2 change
and the grade, and the final DEFs of 1.1 and 1.2 were those of their release
runs byte for byte (run r38). The commits from f5d3b0c to 812e68a change
only documents and records, and the README of release 2.0 named 812e68a as
release 1.3. Release 2.0's commits changed scripts that 1.3's configurations
share, behind settings that they leave unset. A clean checkout of b34a57a,
whose files other than the README and ``runs/`` are those of d29daea, passed
``make signoff-1.3`` with the release bars: SIGNOFF PASS for 1.1, 1.2 and the
grade, with the same figures and their final DEFs as released (run r43). The
kit's extra DRC rules ran on the grade's layout with no marker (run r39).
The sign-off command's ``rtl`` check rests 2,213 of the grade's compare
points on random cycles (r38), against 2,206 for 1.1 (r29).
The grade's timing plan was reviewed (:doc:`design_review`, findings G1 to
G7), and its runs are records r34 to r37.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

Everything that the specification states for the 160 MHz block holds for
the grade, except the clock and the power figures below. The port budgets
stay in nanoseconds, because they come from the chip's wiring: 3.1 ns on the
current-frame port, 2.5 ns on the others. Setup and hold uncertainty (0.19 and
0.05 ns), the 5% derate, the hold check at the fast corner, the scan shift mode
at 25 MHz on eight chains, full scan, the layer rules, static IR drop, the power
ratios and the share of gated flip-flops stay as given.

==========================================  ===================================
Target                                      Limit
==========================================  ===================================
core clock, slow corner, ``func`` mode      5.555 ns, setup slack >= 0
hold, every corner, both modes              >= 0
workload standard-cell power at 180 MHz     <= 168.0 mW (typical corner)
idle and spatial-only power / workload      <= 18% and <= 65%
flip-flops behind clock gates               >= 90%
LEF abstract                                equal to 1.1's, or each difference
                                            explained
outline, ports, pins, pin order             those of 1.1 (frozen)
latency, bounded groups                     <= 46 cycles, 39 kept where possible
==========================================  ===================================

The power limit is the energy per pixel of release 1.2 plus 5%: 142.27 mW at
160 MHz is 4.446 nJ per pixel, and 4.668 nJ per pixel at 36 Mpixel/s is
168.0 mW. The project's power check simulates the three bench runs at the
grade's period (``+period_ns=5.555``), so that activity per nanosecond is that
of 180 MHz.

Clocks and modes of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  ======================================
Mode       Clock period  Constraints
=========  ============  ======================================
func       5.555 ns      ``constraints/grade_180/func.sdc``
shift      40 ns         ``constraints/shift.sdc``, as the block
=========  ============  ======================================

The grade's functional constraints are the block's with the clock at
5.555 ns and the bound on ``rst_n`` at 2.75 ns, half the period rounded down.
The shift mode is the block's own: its period comes from the tester, not the
core clock.

Timing plan of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner a stage has 5.555 ns less 0.19 ns of setup uncertainty, 5%
derate, clock-to-output and a scan flip-flop's setup, about 4.45 ns of logic,
0.65 ns less than at 160 MHz. The plan starts from the 1.1 layout timed at
5.555 ns with its own extracted wires and clock tree (record r34), worst path
of each class at the slow corner for setup and at the fast corner for hold:

=======================================  ==========  ==========  =========================================
Class of path                            Setup, ns   Hold, ns    Budget and fix in the grade
=======================================  ==========  ==========  =========================================
SRAM read, ``A_DOUT`` to capture         -0.059      +1.425      clock lead of 0.72 ns or more at slow
SRAM inputs (address, data, enables)     +0.011      +0.143      repaired at 5.555 ns with that lead
current-frame input, 3.1 ns budget       +0.702      +0.145      none needed
previous-frame input, 2.5 ns budget      +1.121      +0.140      none needed
``m_out_tready``, 2.5 ns budget          +0.445      +0.167      none needed
outputs, 2.5 ns budget                   +0.344      +0.170      none needed
accumulator sums over the lanes          -0.380      +0.114      synthesis and repair at 5.555 ns
window-1 select (review finding T4)      -0.271      +0.145      copies placed at their loads
inputs of the window selects             +1.635      +0.162      pays for the move of the copies
clock gates' enables                     +0.004      +0.205      repaired at 5.555 ns
``rst_n`` to the synchronizer, 2.75 ns   +1.709      n/a         none needed
reset release, recovery and removal      +0.646      +0.368      none needed
=======================================  ==========  ==========  =========================================

The 1.1 layout's SRAM clock leads the mean register arrival by 0.658 ns at
the slow corner and 0.211 ns at the fast one. The SRAM's clock-to-output of
up to 5.43 ns, with its 5% derate, leaves the read path 0.06 ns short at
5.555 ns, so the grade's macro branch leads by at least 0.72 ns at the slow
corner. The write side gives that time: it had 0.011 ns at a lead of
0.658 ns on a layout repaired at 6.25 ns, and the grade repairs it at
5.555 ns. A larger lead only helps hold into the macros, and costs hold on
the read path, which has 1.4 ns. The other register paths that missed on the
1.1 layout at 5.555 ns (the lanes' products at -0.258 ns, the normalizer's
division at -0.235 ns, the line buffers' reciprocal codes at -0.183 ns) were
synthesized for 6.25 ns, and the grade synthesizes for 5.555 ns. The bound
on ``rst_n`` holds the port's wire to the synchronizer's two stages, the only
loads of ``rst_n`` in the functional mode, so it follows the period; the
chip's own arrival of the reset is not timed against the core clock. The
shift mode's constraints do not change with the core clock, and hold at the
fast corner is the same check at both periods on the same layout. The grade
has its own tree and chains, so its final stage times both modes at all
three corners, hold at the slow corner included.

Implementation of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the RTL of release 1.2: ``rtl/`` with the patches of
``eco/frame_tlast``, and no module of its own, since every class of path met
its budget by synthesis and layout at 5.555 ns (records r35 to r37). The
latency stays 39 cycles. It keeps the block's floorplan, macro places,
regions, pins, power grid, scan chains and spare cells, and changes these
settings of the flow (``flow/grade_180.tcl``):

- The macro branch aims at a lead of 0.85 ns and fails below 0.6 ns. The
  north strip's branch, 2.2 mm from the clock pin, reaches a lead of
  0.68 ns at the slow corner and no more.
- Where a macro's read still misses 0.2 ns of slack on the tree's
  estimates, its capture bank takes a later clock, one ``sg13g2_buf_8`` after
  the bank's clock gate at a time, up to three, while the paths out of the
  bank keep more than 0.7 ns. In the grade's layout each north bank took two
  or three buffers and each south bank none:

  ===================  =======  ===========================  =====================
  Capture bank         Buffers  Read, before and after (ns)  Paths out, after (ns)
  ===================  =======  ===========================  =====================
  north, macro 0       3        -0.022, +0.286               +0.815
  north, macro 1       3        -0.018, +0.284               +0.690
  north, macro 2       2        +0.025, +0.242               +1.219
  north, macro 3       2        +0.021, +0.236               +1.137
  north, macro 4       2        +0.018, +0.210               +1.041
  north, macro 5       2        +0.011, +0.229               +0.820
  south, each          0        +0.398 to +0.463             +1.107 to +1.690
  ===================  =======  ===========================  =====================

  The figures are the tree stage's estimates (record r37). The paths into
  the banks keep their hold by the repair that follows.
- The windows' copies of the issued cycle (``u_sequencer.first_issue``) are
  placed at the mean position of the cells that they drive, after global
  placement and before the scan chains are stitched, which fixes finding T4
  at its cause. Their inputs keep over 2.3 ns of slack.
- Setup repair may rebuild logic cones, which closed the accumulator's sums.

The grade's figures against its targets are below, from the release run of
1.3.

The 180 MHz grade against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's targets are the specification's, with the clock at 5.555 ns and
its own power limit (Targets of the grade above). Figures
are from the release run r38 on the grade's layout, which is the layout of
r37, and the sign-off command's or the own check's as marked.

========================================  =======================  ==========================================
Target                                    Limit                    Grade (r38)
========================================  =======================  ==========================================
core clock, slow corner, ``func``         5.555 ns, WNS >= 0       +0.137 ns setup, TNS 0, 0 endpoints
                                                                   within 0.1 ns
hold at every corner, both modes          >= 0                     +0.103 ns (both modes, fast)
workload power at 180 MHz                 <= 168.0 mW              157.76 mW (own), 4.382 nJ a pixel
idle / spatial-only power of workload     <= 18% / <= 65%          4.4% / 54.7% (own)
flip-flops behind clock gates             >= 90%                   97.5%, 16,485 of 16,904 (own)
LEF abstract                              equal to 1.1's, or each  outline, pins, layers, shapes and
                                          difference explained     obstructions equal; antenna figures of
                                                                   147 pins differ (own, ``grade-lef``)
outline, ports, pins, pin order           those of 1.1 (frozen)    0 changes (sign-off, frozen)
utilization in the outline                reported                 68.4% with spares (1.2: 68.0%)
latency, bounded groups                   <= 46 cycles             39 (bench)
full scan, eight chains                   8 chains                 8 x 2,113, shift passes (own)
static IR drop per rail                   <= 3%                    0.135% VDD, 0.160% VSS
kit's DRC deck with the extra rules        no marker                862 rules, no marker (r39)
sign-off                                  SIGNOFF PASS             SIGNOFF PASS, release bars (r38; again
                                                                   in r43)
========================================  =======================  ==========================================

Release 1.2 and the 180 MHz grade side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack in ns from the final stage's timing, one mode and corner per session as
sign-off times it, power from the own check's three runs at the typical
corner with the bench at each grade's clock, clock figures from ``make
clock-report`` and ``make power``'s clock levels.

==============================================  ==================  ==================
Figure                                          1.2 (r31, r33)      grade (r37, r38)
==============================================  ==================  ==================
clock period, func                              6.25 ns             5.555 ns
setup, func slow / typical / fast               +0.317 / +2.022 /   +0.137 / +1.378 /
                                                +2.362              +1.702
hold, func slow / typical / fast                +0.315 / +0.189 /   +0.302 / +0.192 /
                                                +0.103              +0.103
setup, shift slow / typical / fast              +24.622 / +26.634   +25.384 / +27.074
                                                / +27.769           / +28.058
hold, shift slow / typical / fast               +0.315 / +0.189 /   +0.302 / +0.192 /
                                                +0.103              +0.103
workload power, standard cells (mW)             142.269             157.761
sequential / combinational / clock group (mW)   61.653 / 52.209 /   69.705 / 59.576 /
                                                28.408              28.482
idle / spatial-only power (mW)                  6.634 / 77.146      6.922 / 86.236
idle / spatial-only share of full load          4.7% / 54.2%        4.4% / 54.7%
energy a pixel, workload (nJ)                   4.446               4.382
SRAM macros, workload (mW)                      9.491               10.679
synthesized cells, macros aside                 123,583 (patched)   126,567
utilization with spares (sign-off)              68.0%               68.4%
clock cells, gates included                     4,378               4,657
leaf buffers                                    3,744               3,926
clock wire (mm)                                 720                 727
mean insertion delay, slow / fast (ns)          2.559 / 1.092       2.098 / 0.943
global skew, slow / fast (ns)                   0.249 / 0.152       0.473 / 0.236
SRAM lead, slow / fast (ns)                     0.658 / 0.211       0.680 / 0.258
capture banks on a later clock                  none                6 north banks, 14
                                                                    buffers
global route overflow, first / after repair     7 / 12              4 / 8
LEF                                             equal to 1.1's      pins and shapes as
                                                                    1.1's, antenna
                                                                    figures differ
==============================================  ==================  ==================

The grade's largest arrivals, and with them its global skew, are those of
the north capture banks, which take their clock 0.91 ns after their macros
at the slow corner by design (record r37).

Views of the grade
~~~~~~~~~~~~~~~~~~

``make grade-final`` built the grade into ``build/chebec_nlm_180``, and
``make grade-checks`` built and checked its views in
``build/chebec_nlm_180/views``, under the same file names as the 160 MHz
block's.

An integrator who holds the views of 1.2 and moves to the faster grade
replaces these:

==============================  ======================================================
View                            Change in the grade
==============================  ======================================================
``chebec_nlm.gds``              every layer
``chebec_nlm.v``,               a new netlist of the same ports
``chebec_nlm_lvs.v``
``chebec_nlm.<corner>.spef``    new parasitics
``chebec_nlm_<corner>.lib``     new arc values, the same arcs and pins
``chebec_nlm_func.sdc``         the clock at 5.555 ns and the bound on ``rst_n`` at
                                2.75 ns; everything else as the block's
``chebec_nlm.lef``              the same outline, pins, shapes, layers and
                                obstructions; the pins' antenna figures differ
==============================  ======================================================

These stay: the floorplan slot and the pins (``chebec_nlm_pins.csv`` is the
same file), the supply connection on TopMetal1, the port budgets in nanoseconds
(:doc:`integration`, Port timing), the shift mode and its constraints
(``chebec_nlm_shift.sdc`` is the same file), the scan pins and eight chains of
2,113 flip-flops, the reset and its synchronizer, and the interface of
release 1.2. The grade's clock tree arrives at its registers at a mean of
2.10 ns at the slow corner and 0.94 ns at the fast corner (run r37), against
2.56 and 1.09 ns for 1.2, so the chip registers that talk to the grade are
clocked that much later than its ``clk`` pin, as :doc:`integration` (Clock
and reset) describes, or the difference is budgeted. The macros' capture
banks in the north strip take a later clock (two or three buffers
after each bank's gate), so the block's registers spread from 1.96 to
2.43 ns at the slow corner. The spare cells are placed by the same rules as
in 1.1, under the same names, at the grade's own positions.

The grade's power at 180 MHz, from the same check with the bench run at
5.555 ns, is 157.76 mW for the workload, 6.92 mW idle (4.4%) and 86.24 mW
spatial-only (54.7%), with 10.68 mW more in the SRAM macros (run r37).

Release 1.2
-----------

Release 1.2 is commit 76574e6: release 1.1 with one metal-only change,
``frame_tlast``, which sets ``m_out_tlast`` on the last beat of each frame
instead of the last beat of every row, so that the frame-store DMA writes
each frame as one transfer. The change is a patch of the RTL and the bench in
``eco/frame_tlast`` and a script on the routed 1.1 database: two spare cells
and seven nets, nothing below Metal1 (record r31). It was signed off by the
release run r33, and the kit's extra DRC rules ran on its layout with no
marker (run r44). Paths and targets in this section are those of 76574e6.
CI ran the change's bench on the patched RTL (``eco-bench``, ``signoff run
--only lock,design,bench`` on ``signoff/chebec_nlm_frame_tlast.toml``), each
release's bench against the other's RTL (``eco-bench-cross``) and the
change's layout stage on the base that CI routed (``eco-layout``). The
change's views were built and checked into
``build/chebec_nlm_frame_tlast/views`` by ``make eco-checks``.

Interface
~~~~~~~~~

Release 1.2 changes one thing at the ports. Release 1.1 set ``m_out_tlast``
on the last beat of every row, so a DMA that ends a packet at ``tlast``
ended it after the first row of each frame. Release 1.2 sets it on the last
beat of each frame alone. Data, ``m_out_tuser``, order, throughput, latency,
back-pressure, the configuration rules, reset and the ignored input ``tlast``
are as in release 1.1.

A sink built for release 1.1 must take each frame as one packet of
``W * H / 4`` beats, up to 65,536 beats (524,288 bytes) at 512 by 512. It
must count rows of ``W/4`` beats itself, with ``W`` known from outside the
stream, because no output beat marks the end of a row. The review of the
change found faults of the interface text alone (:doc:`design_review`,
findings U1 to U5).

RTL
~~~

The change was made because the frame-store DMA ends a transfer at
``m_out_tlast``. The base layers of 1.1 count as committed to masks, so the
change is a metal-only one on the routed 1.1 block, and ``rtl/`` kept the
RTL of 1.1. The patch ``eco/frame_tlast/rtl.patch`` changes two fields of
the issued tag in ``nlm_sequencer``: the end flag, which the accumulator,
the normalizer and the output stage carry unchanged to ``m_out_tlast``, is
now set by an early cycle at the end of the frame's last row, and never by a
late cycle. Rows ``H-3`` to ``H-1`` have early cycles only, so the last pixel
of a frame always ends on an early cycle. No state bit is added. The layout
takes the change from two spare cells (run r31). From release 2.0 on, the
change is synthesized with the rest of the RTL.

Layout
~~~~~~

``make eco-final`` built the change from the routed 1.1 database into
``build/chebec_nlm_frame_tlast`` with ``flow/frame_tlast.tcl``, and ``make
eco-signoff`` checked it (SIGNOFF PASS with the release bars in run r33).
The change uses two spares near the sequencer's issue register
``u_sequencer.first_issue[0]`` at (165.1, 1247.4) um:

=====================  ======================================  ================  ===================================
Spare                  New name                                Place (um)        Function
=====================  ======================================  ================  ===================================
``spare_nor2_1512``    ``u_sequencer.frame_end_select_nor``    (153.1, 1255.0)   selects issued cycles that are
                                                                                 early and in the last row
``spare_mux2_1515``    ``u_sequencer.frame_end_flag_mux``      (157.9, 1251.2)   passes the row-end flag to the
                                                                                 register when selected, else 0
=====================  ======================================  ================  ===================================

The mux's ``A0`` stays on its tie, and the nor's tie ``spare_tie_1512`` now
drives nothing. Seven nets were routed again and no other: the two new nets
``u_sequencer.frame_end_select`` and ``u_sequencer.frame_end_flag``, the nets
``_003105_`` and ``_030324_`` that gain a spare input, the old flag net
``_021530_``, which now ends at the mux instead of the register, and the tie
nets ``spare_tie_1512_net`` and ``spare_tie_1515_net``. No cell was added,
removed, moved or resized, and the fill is unchanged. The two spares had
no stuck-at test of their own, and the tie of the used ``nor2`` drives
nothing; both stay open for the layouts of 1.2 and 1.3.

An integrator who held the views of 1.1 replaced these:

==============================  ======================================================
View                            Change in 1.2
==============================  ======================================================
``chebec_nlm.gds``              new wiring of the seven nets on Metal1 to Metal5
``chebec_nlm.v``,               the two spares under their new names and connections,
``chebec_nlm_lvs.v``            and the two new nets
``chebec_nlm.<corner>.spef``    the seven nets and their neighbours' coupling
``chebec_nlm_<corner>.lib``     arc values move by at most 0.32 ps; the same arcs
==============================  ======================================================

The LEF, the pin table and both SDC files are the same as those of 1.1, byte
for byte (run r31), so the chip's floorplan, pins and constraints stay.

Releases 1.1 and 1.2 against their targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1.1 figures are from the release run r30 on the layout of b3efa82, 1.2
figures from the release run r33 on the layout of the change (sign-off
command, or the project's own check in the same run where marked). Runs r27
and r29 built the same 1.1 layout, and run r31 the same 1.2 layout, with the
same figures. The figures of release 1.0 (run r19) stand in the table of 1.0
and 1.1 below and in the README of commit eb9d65d.

========================================  =======================  ===================================  ===================================
Target (specification)                    Limit                    Release 1.1 (r30)                    Release 1.2 (r33)
========================================  =======================  ===================================  ===================================
core clock, slow corner (1.08 V, 125 C)   6.25 ns, WNS >= 0        +0.316 ns setup, TNS 0               +0.317 ns setup, TNS 0
hold at every corner                      all modes >= 0           +0.103 ns (both modes, fast)         +0.103 ns (both modes, fast)
throughput                                <= 5.0 cycles/pixel      4.999 (bench)                        4.999 (bench)
latency, bounded groups                   <= 46 cycles             39 (bench, goal judged)              39 (bench, goal judged)
outline                                   1.3:1, <= 4,912,400 um2  4,912,385 um2                        same outline and pins (frozen)
utilization                               62% at the start         67.3% routed, 68.0% with spares      67.3%, 68.0% with spares (own)
flip-flops behind clock gates             >= 90%                   97.5%, 16,485 of 16,904 (own)        97.5%, 16,485 of 16,904 (own)
full scan, eight chains                   8 chains, south pins     8 x 2,113, shift passes (own)        8 x 2,113, shift passes (own)
SRAM clock ahead of mean register         >= 0.3 ns                0.658 ns slow, 0.211 fast (own)      0.658 ns slow, 0.211 fast (own)
stream pins west, frozen order            pass                     pass (205 pins, view check)          pass (frozen, view check)
signal layers Metal1 to Metal5            pass                     Metal2 to Metal5, 0 markers          Metal2 to Metal5, 0 markers
nothing on TopMetal2                      pass                     0 shapes in DEF and GDS (own)        0 shapes in DEF and GDS (own)
static IR drop per rail                   <= 3%                    0.106% VDD, 0.126% VSS               0.106% VDD, 0.126% VSS
full-load power (workload)                1.1: <= 146.7 mW         142.27 mW (own), -12.7% on 1.0       142.27 mW (own)
clock group power (workload)              1.1: <= 34.6 mW          28.41 mW (own), -38.4% on 1.0        28.41 mW (own)
idle power / full load                    <= 18%                   4.7% (6.63 mW, own)                  4.7% (6.63 mW, own)
spatial-only power / full load            <= 65%                   54.2% (77.15 mW, own)                54.2% (77.15 mW, own)
previous-frame lanes quiet, spatial-only  pass                     pass, 0 operand changes (r27)        pass, 0 operand changes (own)
no unknown control output after reset     pass                     pass (RTL, synthesized, layout)      pass (RTL, synthesized, layout)
bench coverage, lines and branches        90%                      100%, 100% (one exclusion)           100%, 100% (one exclusion)
cells (synthesis)                         about 100,000            123,580 and 12 macros                123,583 and 12 macros (patched)
hand-off views                            built and checked        33 of 33 checks pass                 33 of 33 checks pass, LEF as 1.1
kit's DRC deck with the extra rules       no marker                862 rules, no marker (r29)           862 rules, no marker (r44)
sign-off                                  SIGNOFF PASS             SIGNOFF PASS, release bars (r30;     SIGNOFF PASS, release bars (r33;
                                                                   again in r43)                        again in r43)
========================================  =======================  ===================================  ===================================

The power figures are standard-cell power from the project's own check
(``make power``): typical corner (1.20 V, 25 C), the typical RC corner's
parasitics, clock tree included, SRAM macros and spare cells left out,
activity of each bench test simulated on the routed netlist from a defined
start. The sign-off command's ``power_mw`` prices its own Verilator run of
the workload and adds the twelve macros (9.5 mW). Its timer also prices a
flip-flop's clock pin with the Liberty's unconditional table on top of the
conditional ones, which is most of the 28.9 mW between the two on the 1.0
layout (record r21), so only the project's figures are judged against the
ratios and the power goals of 1.1. At the commits of 1.1 and 1.2,
``runs/signoff.csv`` held the figures of the 1.1 layout, written by the
sign-off command's ``--record`` in run r27 and written again, equal, in run
r29; the release run r30 compared against it. Its ``chebec_nlm_frame_tlast``
rows held the figures of the 1.2 layout, written in run r31 and compared in
the release run r33. The 1.0 file carried a ``timed_endpoints`` row of 73,735
from the layout of r07, because the run that renewed the other rows (62de45c)
left out the check that measures it; the layout of 9a5e6f3, with 90 more
flip-flops, has 74,119, and 1.1 has 71,393, since its 387 clock gates have
fewer gating checks than 1.0's 2,150.

Release 1.1 and 1.2 side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack in ns from the final stage's timing, one mode and corner per session as
sign-off times it (runs r30 and r31, equal to the sign-off command's), power
from the own check's three runs at the typical corner, and the change's
figures from the sign-off command's frozen check against 1.1's final DEF.

==============================================  ==================  ==================
Figure                                          1.1 (r30)           1.2 (r31, r33)
==============================================  ==================  ==================
setup, func slow / typical / fast               +0.316 / +2.022 /   +0.317 / +2.022 /
                                                +2.362              +2.362
hold, func slow / typical / fast                +0.315 / +0.189 /   +0.315 / +0.189 /
                                                +0.103              +0.103
setup, shift slow / typical / fast              +24.622 / +26.634   +24.622 / +26.634
                                                / +27.769           / +27.769
hold, shift slow / typical / fast               +0.315 / +0.189 /   +0.315 / +0.189 /
                                                +0.103              +0.103
changed register's D, setup slow / hold fast    +2.936 / +0.447     +2.655 / +0.407
workload power, standard cells (mW)             142.269             142.269
sequential / combinational / clock group (mW)   61.655 / 52.208 /   61.653 / 52.209 /
                                                28.408              28.408
idle / spatial-only power (mW)                  6.634 / 77.146      6.634 / 77.146
idle / spatial-only share of full load          4.7% / 54.2%        4.7% / 54.2%
synthesized cells                               123,580             123,583 (patched)
placed cells, spares and fill included          562,203             562,203
spares used                                     0                   2 (``nor2``, ``mux2``)
nets routed again                               n/a                 7
cells added / removed / moved / resized         n/a                 2 / 2 / 0 / 0 (renamed spares)
frozen ports, pins, order, outline, base
layers, clock tree                              n/a                 0 changes
signal wire length (um)                         7,940,950           7,941,210
LEF, pin table, SDC                             n/a                 equal to 1.1's
==============================================  ==================  ==================

Release 1.1
-----------

Release 1.1 is commit b3efa82 (RTL of f792dc4), signed off by the release
run r30, and by the whole sign-off with the kit's extra DRC rules (run r29:
862 rules, no marker). It recovers power with one clock gate for each
register enable, a clock tree designed for power on estimates fitted to the
extraction, the lanes' scale stages loaded only when the scale changes, hold
repaired in both modes, spare cells for metal-only changes, and placement
and global routing that leave almost no overflow (records r21 to r30). Its
figures against the targets stand beside 1.2's above.

The scale stages were changed from the power breakdown of run r21. Each lane
carries the frame's scale through five stage registers (``scale_2`` to
``scale_6``, 8 bits each), which were loaded on every valid cycle although
their value changes only between frames. Run r21 found ``scale_3`` to
``scale_6`` clocked in 99.6% of the workload's cycles with no change of Q,
0.27 mW of clock-pin power each over the ten lanes. Each stage register now
loads only where its input differs from what it holds, and the reset clears
it, so that the comparison is known from the reset on. The sequence of
values in every register is the same as before, so the function and the
latency are unchanged.

On the 1.1 layout the block's tree reached its registers after these
insertion delays, measured from the ``clk`` pin on the routed block (``make
clock-report``, nominal arrivals, run r27):

=======================  ========================  ==========================
Corner                   Registers, min to max     SRAM clock pins
                         (mean)
=======================  ========================  ==========================
slow (1.08 V, 125 C)     2.420 to 2.669 ns         1.635 to 1.901 ns
                         (2.559 ns)
fast (1.32 V, -40 C)     1.006 to 1.158 ns         0.722 to 0.881 ns
                         (1.092 ns)
typical (1.20 V, 25 C)   mean 1.626 ns (sign-off)  not measured
=======================  ========================  ==========================

A chip register clocked at the same time as the pin therefore saw 2.56 ns
less setup time on the block's inputs at the slow corner. The static IR drop
on the workload was 0.106% on VDD and 0.126% on VSS (run r27). The power
check's three runs put 9.49 mW (workload), 0.99 mW (idle) and 5.24 mW
(spatial-only) into the twelve SRAM macros, from their Liberty. The sign-off
command's own figure for the workload, 178.8 mW (run r27), counts the
macros too and takes its activity from its own run of the bench.

Releases 1.1 and 1.2 keep review finding T4 open in their layouts, in which
the window-1 select register stands beside the sequencer, far from window 1.
Its worst path into window 1 has +0.425 ns at the slow corner on the 1.1
layout, against +0.074 ns on 1.0 read the same way (r27).

Release 1.0 and 1.1 side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ==================  ==========================
Figure                                          1.0 (r19, r21)      1.1 (r30)
==============================================  ==================  ==========================
workload power, standard cells (mW)             163.009             142.269
sequential group (mW)                           64.439              61.655
combinational group (mW)                        52.455              52.208
clock group (mW)                                46.112              28.408
flip-flop clock pins, in sequential (mW)        29.397              27.732
idle / spatial-only power (mW)                  8.524 / 89.925      6.634 / 77.146
SRAM macros, workload (mW)                      9.491               9.491
clock cells, gates included                     10,156              4,378
register clock gates                            2,127               364
leaf buffers                                    7,079               3,744
clock wire (mm)                                 741                 720
mean insertion delay, slow / fast (ns)          2.344 / 1.016       2.559 / 1.092
global skew, slow / fast (ns)                   0.353 / 0.163       0.249 / 0.152
SRAM lead, slow / fast (ns)                     0.588 / 0.222       0.658 / 0.211
setup, func slow (ns)                           +0.062              +0.316
hold, worst mode at fast (ns)                   +0.022 (shift)      +0.103 (both)
synthesized cells, with macros                  124,718             123,592
spare and tie cells                             0                   3,100
routed utilization                              68.5%               67.3% (68.0% with spares)
global route overflow, first / after repair     754 / 857           7 / 12
==============================================  ==================  ==========================

Power is the own check's workload run at the typical corner, by the groups
of its report. The clock group holds the tree's buffers and gates and the
wires they drive; the flip-flops' clock pins are in the sequential group.
Clock cells are the tree's buffers and inverters and the clock gates, wire
the routed length of the clock nets without vias (``make power``'s clock
levels). Arrivals are nominal, at the registers' clock pins on sign-off's
extraction (``make clock-report``).

Release 1.0
-----------

Release 1.0 is commit eb9d65d (RTL of 9a5e6f3), signed off by the release
run r19. Its figures stand beside those of 1.1 above and in the README of
commit eb9d65d. The RTL was frozen at 6781f7e (:doc:`specification`, RTL
freeze), and 9a5e6f3 adds the fix of review findings T1 and T2 after the
freeze.
