r37: the grade closed at 5.555 ns, with later clocks for the north capture banks
================================================================================

The third build of the grade adds ``flow/capture_skew.tcl`` to the clock tree
stage: after setup repair, each macro whose read misses 0.2 ns of slack on
the tree's estimates takes a ``sg13g2_buf_8`` after its capture bank's clock
gate, up to three, and only while the paths out of the bank have more than
0.7 ns (the floor of 0.5 ns and what one more buffer may take).
The first version judged the paths out of the banks before setup repair,
where they read -0.25 to +0.52 ns, and added buffers to two macros only; it
was stopped and the step moved after the repair. Same synthesis and
placement as r36, eight threads, commit 47d37b9.

Capture banks
-------------

``reports/capture_skew.txt`` of the clock tree stage (slack in ns on the
tree's estimates, before and after)::

   macro                                            read     next    read'    next'  buffers
   g_frame[0].u_line_buffer.g_macro[0].u_sram.    -0.022    1.149    0.286    0.815        3
   g_frame[0].u_line_buffer.g_macro[1].u_sram.    -0.018    1.024    0.284    0.690        3
   g_frame[0].u_line_buffer.g_macro[2].u_sram.     0.025    1.459    0.242    1.219        2
   g_frame[0].u_line_buffer.g_macro[3].u_sram.     0.021    1.375    0.236    1.137        2
   g_frame[0].u_line_buffer.g_macro[4].u_sram.     0.018    1.253    0.210    1.041        2
   g_frame[0].u_line_buffer.g_macro[5].u_sram.     0.011    1.060    0.229    0.820        2
   g_frame[1].u_line_buffer.g_macro[0].u_sram.     0.463    1.111    0.463    1.111        0
   (the south strip's other five macros: reads +0.398 to +0.436, no buffer)

The six north banks took 14 buffers, the south banks none.

Final timing
------------

``make grade-final`` (final stage, one mode and corner a session):

=========  ======  ==============  =========  =============================
Mode       Corner  Setup (ns)      Hold (ns)  Endpoints within 0.1 ns
=========  ======  ==============  =========  =============================
func       slow    +0.137, TNS 0   +0.302     0 setup, 0 hold
func       typ     +1.378          +0.192     0, 0
func       fast    +1.702          +0.103     0, 0
shift      slow    +25.384         +0.302     0, 0
shift      typ     +27.074         +0.192     0, 0
shift      fast    +28.058         +0.103     0, 0
=========  ======  ==============  =========  =============================

Worst of each class (``make grade-paths``), setup at slow and hold at fast:

=======================================  ==========  ==========
Class                                    Setup, ns   Hold, ns
=======================================  ==========  ==========
SRAM read                                +0.137      +1.329
SRAM inputs                              +0.772      +0.254
current-frame input (3.1 ns)             +0.751      +0.155
previous-frame input (2.5 ns)            +1.513      +0.112
``m_out_tready`` (2.5 ns)                +0.606      +0.194
outputs (2.5 ns)                         +0.779      +0.212
accumulator sums                         +0.158      +0.109
window-1 select (T4)                     +0.346      +0.159
inputs of the select copies              +2.394      +0.243
clock gates' enables                     +0.600      +0.207
``rst_n`` to the synchronizer            +2.036      n/a
reset release (recovery, removal)        +1.245      +0.331
=======================================  ==========  ==========

Every read is above +0.137 ns (north) and +0.337 ns (south), every macro
input above +0.772 ns. Of the 200 worst setup paths, 195 are north reads and
5 are accumulator sums.

Clock tree
----------

``make clock-report`` (nominal arrivals on the final extraction)::

   corner registers       min      mean       max      skew  sram_min  sram_max      lead
   slow       16904     1.956     2.098     2.430     0.473     0.930     1.418     0.680
   fast       16904     0.855     0.943     1.091     0.236     0.444     0.685     0.258

The maximum arrival and the skew are those of the north capture banks,
which arrive 0.91 ns after their macros at the slow corner. The tree has
4,657 clock cells (3,926 leaf buffers, 387 gates) and 727 mm of clock wire,
against 4,378 cells and 720 mm in 1.2.

Own checks
----------

``make grade-equiv grade-checks grade-lef`` on this layout::

   rtl: Verdict: EQUIVALENT (exit 0) ... mode replace
   layout: Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
   rtl / netlist / layout: RESET X CHECK PASS (600 cycles, 0 unknown control outputs)
   SCAN CHAINS PASS, SCAN SHIFT PASS (8 x 2,113 flip-flops, 0 wrong bits)
   16485 of 16904 flip-flops behind sg13g2_slgcp_1, 97.5% (limit 90%)
   TOPMETAL2 PASS (0 shapes in DEF and GDS)
   SPARE CELLS PASS in every stage's database
   workload standard cells 157.761 mW, macros 10.679 mW
   idle / workload 4.4%, spatial / workload 54.7%
   QUIET PASS: previous-frame lane operands held for 61679 cycles
   route check: PASS in both modes, 0 constraints that match nothing
   views: 33 passed, 0 failed
   lef: 227 pins; outline, pins, shapes and obstructions equal; antenna figures differ on 147 pins

Power at 180 MHz (bench at 5.555 ns, typical corner): sequential 69.705,
combinational 59.576, clock 28.482 mW. The workload's 157.76 mW is 4.382 nJ
a pixel, 1.4% below 1.2's 4.446 nJ, against the limit of 168.0 mW.
Global routing ended its first route with 4 tracks over the adjusted
capacity and the route after repair with 8 (1.1: 7 and 12); detailed routing
and the repair on extracted wires left 0 router markers and 0 wiring faults.
The placed design held 66.7% of the core and the routed one 68%.
