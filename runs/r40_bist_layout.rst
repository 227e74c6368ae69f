r40: release 2.0, the memory self-test laid out in the outline of 1.x
=====================================================================

The first layouts of release 2.0: 1.2's function with the self-test of
``bist/rtl`` (commit f3c302a), built by ``make bist-final`` with
``flow/bist.tcl`` and ``constraints/bist/*.sdc`` at eight threads, in
``build/chebec_nlm_bist``. Each trial below was the same synthesized
netlist with one change, run through global routing in a folder of its own.

Synthesis and placement
-----------------------

Synthesis gives 125,461 cells and 17,068 registers (1.2: 123,583 and
16,904), 164 of them the self-test's, 161 behind its own clock gates. The
self-test's pin registers are fixed beside their pins and each macro's check
registers beside its capture bank before global placement
(``flow/fixed_registers.tcl``), since the lane and line buffer regions kept
the placer from putting them there: without that, the checks stood 600 um
from their banks and missed by 1.32 ns. The placed design holds 66.7% of
the core (1.1: 66.0%), worst setup -0.689 ns on ideal clocks (the SRAM reads
before the macro branch's lead, as in 1.1).

Strip stages and the channel mouths
-----------------------------------

Each strip's stage drives its six macros with 14 nets. Its place decides how
many nets cross the strip's channel mouth and the gap between its columns,
which 1.1 already fills to 71% (Metal5 at 94%). Global route overflow, first
route and after repair, and the worst setup of the global route stage:

=============================================  ===========  ======================  ==================
Stage place                                    Overflow     Mouth edges, S / N      WNS, TNS (ns)
=============================================  ===========  ======================  ==================
in the channel, 20 um inside the mouth         108 / 108    21 / 23                 -0.424, -46.3
left to the placer (ended beside the           72 / 70      10 / 14                 -0.364, -36.7
controller, 1 mm from the strips)
in the zone along the inner row's pins, at     73 / 72      20 / 21                 -0.358, -26.6
the mouth
two stages a strip, channel and zone, at the   77 / 76      8 / 22                  -0.369, -29.8
mouth (scratch RTL)
two stages a strip at the gap between the      74 / 74      2 / 0                   -0.485, -101.9
columns (scratch RTL)
=============================================  ===========  ======================  ==================

Inside the channel, the stage's inputs from the controller and its nets to
the inner row both crossed the mouth, 271 and 275 nets against 207 and 218
in the grade. Out of the channel the crossing fell, but the overflow moved to
where the nets turn round the inner row's west end or leave the column gap;
of the 703 nets on overflowing edges in the split trial, 97 touch a
self-test cell and the rest are functional nets and their repair buffers
that route round them. No place took the overflow near 1.2's 7 and 12. The
stage stays one a strip, in the zone at the mouth (``mouth_units`` in
``flow/bist.tcl``), which kept the plan's RTL and gave the best slack.
Detailed routing of every trial left 0 router markers and 0 wiring faults.

Setup repair
------------

The first full build ended at +0.198 ns at the slow corner, below 1.2's
+0.317 ns. Its 36 worst paths were the accumulator's sums over the lanes,
45 stages deep against 41 in 1.1's netlist. With setup repair free to
rebuild logic cones, as in the 180 MHz grade, the block closed at
+0.423 ns, with 0.7% less cell area (3,280,515 against 3,302,123 um2)
and the same hold. ``flow/bist.tcl`` sets it.

Final timing
------------

``make bist-final`` (final stage, one mode and corner a session):

=========  ======  ==============  =========  =============================
Mode       Corner  Setup (ns)      Hold (ns)  Endpoints within 0.1 ns
=========  ======  ==============  =========  =============================
func       slow    +0.423, TNS 0   +0.299     0 setup, 0 hold
func       typ     +1.987          +0.185     0, 0
func       fast    +2.331          +0.103     0, 0
shift      slow    +23.873         +0.299     0, 0
shift      typ     +26.123         +0.185     0, 0
shift      fast    +27.416         +0.103     0, 0
=========  ======  ==============  =========  =============================

All 200 worst setup paths are SRAM reads. Worst of each class
(``make bist-paths``), setup at slow and hold at fast:

=======================================  ==========  ==========
Class                                    Setup, ns   Hold, ns
=======================================  ==========  ==========
SRAM read                                +0.423      +1.509
SRAM inputs, both ports                  +2.035      +0.136
current-frame input (3.1 ns)             +1.351      +0.191
previous-frame input (2.5 ns)            +1.783      +0.164
``m_out_tready`` (2.5 ns)                +1.135      +0.188
outputs (2.5 ns)                         +1.248      +0.163
accumulator sums                         +0.606      +0.120
window-1 select (T4)                     +0.546      +0.145
clock gates' enables                     +0.706      +0.202
reset release (recovery, removal)        +1.037      +0.299
``mbist_start`` (3.1 ns)                 +1.581      +0.234
``mbist_done``, ``mbist_fail`` (3.1 ns)  +1.473      +0.163
controller                               +1.345      +0.184
strip stages                             +3.603      +0.326
macros' test port                        +2.035      +0.157
check modules                            +0.650      +0.202
function hold (recovery, removal)        +1.220      +0.624
=======================================  ==========  ==========

The ``A_BIST_EN`` bound of one period is met with +2.035 ns. Global routing
ended with 74 tracks over the adjusted capacity on its first route and 71
after repair (1.2: 7 and 12), the tightest area at the north inner row's west
end at 110% of what detailed routing can fill; detailed routing and the
repair on extracted wires left 0 router markers and 0 wiring faults. The
routed design holds 68% of the core.

Own checks
----------

``make bist-equiv bist-checks bist-lef bist-faults bist-full-frame
bist-power-selftest`` on this layout::

   rtl: Verdict: EQUIVALENT (exit 0) ... mode replace
   layout: Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
   rtl / netlist / layout: RESET X CHECK PASS (7008 cycles, 0 unknown control outputs,
     5403 probes of 12 macros)
   SCAN SHIFT PASS (8 chains of 2,133 or 2,134 flip-flops, 0 wrong bits)
   MBIST MONITOR PASS: 12 macros, 180120 edges, 0 with A_BIST_EN high, 180120 edges in test mode
   16586 of 17068 flip-flops behind sg13g2_slgcp_1, 97.2% (limit 90%)
   workload standard cells 142.988 mW, macros 9.492 mW
   idle / workload 5.0%, spatial / workload 54.6%
   QUIET PASS: previous-frame lane operands held for 61679 cycles
   views: 33 passed, 0 failed
   lef: 227 pins of the reference, 14 added, antenna figures differ on 145 kept pins
   MACRO CLOCK PINS PASS: 12 macros, A_CLK and A_BIST_CLK of each on a branch net of its own
   MBIST FAULTS PASS: none, stuck0, stuck1, rise, fall, address, coupling at each of the 12 macros
   full frame: 1 frames checked pixel by pixel, BENCH PASS (8.5 minutes)
   power (self-test run, 5534 to 37591 ns): 104 mW, macros 76.84 mW
   drop/VDD 0.11717 %, drop/VSS 0.12333 % (at most 3)

The views' check first failed: the views' SDC kept the bound on the macros'
``A_BIST_EN`` pins, which the abstract does not have, so the wrapper's
timing read ``pin '*/A_BIST_EN' not found``. The views' SDC now leaves out
constraints on the block's own pins, as it leaves out ``set_driving_cell``;
1.x's SDC has none, so its views are unchanged. The sign-off bench on the
2.0 RTL passes its 15 items, and coverage is 100% of lines and branches with
1.2's one exclusion; mutants 28 of 30 and 20 of 20 (``make
bist-function``).

Clock tree (``make clock-report``)::

   corner registers       min      mean       max      skew  sram_min  sram_max      lead
   slow       17068     2.242     2.437     2.546     0.304     1.673     1.927     0.510
   fast       17068     0.959     1.062     1.139     0.180     0.754     0.879     0.182

Each macro's ``A_CLK`` and ``A_BIST_CLK`` arrive together (1.673 to
1.927 ns at the slow corner). The sign-off command judged this layout as a
whole in the release run r41, which rebuilt it byte for byte.

.. image:: r40_bist_routed.png
   :width: 300
