r34: the 1.1 layout timed at 5.555 ns
=====================================

The 180 MHz grade's timing plan starts from the routed 1.1 block of the
dev build (final DEF sha256 ``62d2acff...``, as in r30), timed with its own
extracted wires and built clock tree under the grade's constraints
(``constraints/grade_180/func.sdc``, 5.555 ns, ``rst_n`` bound 2.75 ns).
``make path-classes FUNC_SDC=constraints/grade_180/func.sdc`` took the 200
worst paths of setup at the slow corner and of hold at the fast corner, one
path an endpoint, and the worst path of each class of the plan, on commit
47d37b9's scripts. The reset rows were taken by a second run of the same
target once those classes were added.

Worst of each class
-------------------

=======================================  ==========  ==========
Class                                    Setup, ns   Hold, ns
=======================================  ==========  ==========
SRAM read                                -0.059      +1.425
SRAM inputs                              +0.011      +0.143
current-frame input (3.1 ns)             +0.702      +0.145
previous-frame input (2.5 ns)            +1.121      +0.140
``m_out_tready`` (2.5 ns)                +0.445      +0.167
outputs (2.5 ns)                         +0.344      +0.170
accumulator sums                         -0.380      +0.114
window-1 select (T4)                     -0.271      +0.145
inputs of the select copies              +1.635      +0.162
clock gates' enables                     +0.004      +0.205
``rst_n`` to the synchronizer            +1.709      n/a
reset release (recovery, removal)        +0.646      +0.368
=======================================  ==========  ==========

The SRAM clock led the mean register arrival by 0.658 ns at the slow corner.

The 200 worst setup paths
-------------------------

.. code-block:: none

   class              unit (endpoint)          cause        paths   worst stages  cell   wire
   accumulator        u_accumulator            logic depth     42  -0.380     41  4.760  0.029
   register           g_frame[*].u_window      wire            18  -0.280     11  4.573  0.090
   t4_window1_select  g_frame[*].u_window      logic depth      2  -0.271     14  4.395  0.119
   register           g_lane[*].u_lane         logic depth     97  -0.258     27  4.755  0.021
   register           g_frame[*].u_window      logic depth      4  -0.256     17  4.403  0.122
   register           g_lane[*].u_lane         wire             4  -0.251     34  4.641  0.032
   register           u_normalizer             logic depth     29  -0.235     29  4.696  0.017
   register           g_frame[*].u_line_buffer logic depth      1  -0.183     12  4.154  0.142
   t4_window1_select  g_frame[*].u_window      wire             2  -0.173     15  4.364  0.093
   accumulator        u_normalizer             logic depth      1  -0.118     28  4.467  0.018

The cause is the first of: the capture clock earlier than the launch by more
than 0.15 ns at the mean of early and late arrival (clock arrival), wires
over 35% of the data path or the end over 600 um from the start (wire), a
stage over 20 loads (fan-out), else logic depth. Repeaters count as cells,
so a long wire driven through buffers can read as logic depth. Hold at the
fast corner is the same check at both periods, and its worst, +0.103 ns, is
1.1's.

Reading
-------

The 1.1 netlist was synthesized and repaired for 6.25 ns, so its lanes'
products, the normalizer's division and the accumulator's sums were built
for area where they had slack at 160 MHz. Those are for the grade's own
synthesis and repair at 5.555 ns. The windows' selects (window 0 at
-0.280 ns and window 1 at -0.271 ns, finding T4) run from copies of the
issued cycle that stand beside the sequencer in the west, 0.3 to 1.4 mm from
their loads, while their inputs have 1.6 ns to spare. The read of the SRAMs
needs 0.06 ns more lead, which the write side, at +0.011 ns on this layout,
can give only once it is repaired at 5.555 ns.
