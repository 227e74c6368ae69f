r02 Area fix and placement inside the outline
=============================================

Changes from r01: the lanes read the window's operand and reference
registers directly in their difference stage, which removes about 2,000
flip-flops and one lane stage (``LANE_LATENCY`` 9), and synthesis infers a
clock gate only where at least eight register bits share an enable.

=====================================  ===========  ===========
Figure                                 r01          r02
=====================================  ===========  ===========
cells, macros included                 130,654      125,152
flip-flops                             18,629       16,590
clock gates                            3,689        about 2,400
flip-flops behind a clock gate         98.3%        98.0%
standard cells after scan (um2)        2,320,471    2,132,346
die (um)                               2002.56 x    1942.56 x
                                       2604.42      2528.82
die area (mm2)                         5.216        4.912
placed WNS (ns)                        +0.079       +0.065
placed TNS (ns)                        0            0
=====================================  ===========  ===========

Worst path of each class after placement:

.. code-block:: none

   sram_read             0.065 ns  g_frame[1].u_line_buffer.g_macro[0].u_sram.u_macro/A_DOUT[26] -> ...read_data[26]/D
   sram_inputs           1.188 ns  g_frame[0].u_line_buffer.second_word/Q -> g_macro[1].u_sram.u_macro/A_DIN[41]
   m_out_tready          1.010 ns  m_out_tready -> u_stream_out.read_beat[2]/D
   lane_stages           0.118 ns  g_lane[4].u_lane.center_9[3]/Q -> g_lane[4].u_lane.weighted_pixel[25]/D
   reference_fanout      0.415 ns  g_frame[0].u_window.ref_patch[79]/Q -> g_lane[0].u_lane.magnitude[77]/D
   input_ports           2.484 ns  rst_n -> u_reset_sync.stages[1]/RESET_B
   output_ports          0.894 ns  u_current_in.ready_q/Q -> s_cur_tready

The floorplan and scan check passed all 16 items: the outline 1.302:1 and
4.912 mm2, 65.7% utilization with repair cells (62% planned before them),
12 macros with their pins facing the channel or the array, both channels
60 um wide, no lane cell in the west band, 205 west pins in the frozen order
on Metal3, 20 south pins, and eight scan chains of 2,073 to 2,074 flip-flops.

Global-route estimate at the channel mouths (60 um, 142 tracks on each
horizontal layer):

.. code-block:: none

   south channel  Metal3  81 nets, 57% of its tracks   Metal5  94 nets, 66%   0 overflowing edges within 120 um
   north channel  Metal3 112 nets, 79% of its tracks   Metal5 106 nets, 75%   0 overflowing edges within 120 um

The congestion map (r02_congestion.png) is hottest between the two lane
groups, where the windows and the accumulator sit, and not at the channel
mouths. The SRAM read path keeps only 65 ps with ideal clocks, so the clock
tree must clock the macros early, as the plan's budget says.

``signoff run --early`` on this placed DEF passed lock, sdc, constrained and
exceptions (SIGNOFF PARTIAL, as an early run always is).

Not run: clock tree, routing, hold with a built tree, shift-mode timing in the
flow.

.. image:: r02_placement.png
.. image:: r02_density.png
.. image:: r02_congestion.png
