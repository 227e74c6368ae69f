Chebec-NLM interface
====================

``chebec_nlm`` has one clock, one reset and three AXI4-Stream ports. The
current frame arrives on ``s_cur_*`` from the scan converter, the previous
filtered frame arrives on ``s_prv_*`` from the frame-store DMA, and the
filtered frame leaves on ``m_out_*`` for the same DMA. Configuration travels
in-band on the current-frame port. Every signal is sampled and launched on the
rising edge of ``clk``, and the block has no other clock domain. The value of
each output pixel is defined in the specification (Function). Everything else
that can be seen at the ports is given here.

Ports
-----

=================  =========  =====  =====  ============  =====================================================
Port               Direction  Width  Edge   Registered    Function
=================  =========  =====  =====  ============  =====================================================
``clk``            in         1      south  clock         core clock, 160 MHz in operation, 25 MHz in scan
                                                           shift
``rst_n``          in         1      south  synchronizer  asynchronous reset, active low
``test_mode``      in         1      south  no            scan test, bypasses the reset synchronizer, 0 in operation
``scan_en``        in         1      south  no            scan shift enable, 0 in operation
``scan_in``        in         8      south  yes           scan chain inputs
``scan_out``       out        8      south  yes           scan chain outputs
``s_cur_tdata``    in         64     west   yes           four pixels, or the fields of a configuration beat
``s_cur_tvalid``   in         1      west   yes           current-frame beat offered
``s_cur_tready``   out        1      west   yes           current-frame beat can be accepted
``s_cur_tlast``    in         1      west   yes           ignored by the block
``s_cur_tuser``    in         2      west   yes           bit 0 start of frame, bit 1 configuration beat
``s_prv_tdata``    in         64     west   yes           four pixels of the previous filtered frame
``s_prv_tvalid``   in         1      west   yes           previous-frame beat offered
``s_prv_tready``   out        1      west   yes           previous-frame beat can be accepted
``s_prv_tlast``    in         1      west   yes           ignored by the block
``s_prv_tuser``    in         1      west   yes           start of frame
``m_out_tdata``    out        64     west   yes           four filtered pixels
``m_out_tvalid``   out        1      west   yes           output beat offered
``m_out_tready``   in         1      west   no            output beat can be accepted
``m_out_tlast``    out        1      west   yes           last beat of a frame
``m_out_tuser``    out        1      west   yes           first beat of a frame
``mbist_start``    in         1      south  yes           memory self-test start and hold
``mbist_done``     out        1      south  yes           memory self-test finished
``mbist_fail``     out        12     south  yes           memory self-test result, one bit per macro
=================  =========  =====  =====  ============  =====================================================

A registered input drives one flip-flop with no logic in between, and a
registered output is driven by one flip-flop with no logic in between.
``m_out_tready`` is the only signal input with logic behind it. It drives the
load enable of the output register and the read pointer of the output buffer
directly, because the block must know in the same cycle whether its beat was
taken. No output depends combinationally on any input. The west pins are
placed in the order of the frame-store DMA, which is listed in
``flow/west_pins.txt`` and frozen with the RTL.

Beats
-----

A data beat carries four pixels of one row, leftmost first. Beat ``j`` of a
row (``j`` from 0 to ``W/4 - 1``) holds these columns:

=====  ==================  ===========
Pixel  Bits                Column
=====  ==================  ===========
0      ``tdata[9:0]``      ``4j``
1      ``tdata[25:16]``    ``4j + 1``
2      ``tdata[41:32]``    ``4j + 2``
3      ``tdata[57:48]``    ``4j + 3``
=====  ==================  ===========

Bits 15 to 10 of each 16-bit container are ignored on input and are 0 on
output. The same layout is used on all three ports.

A configuration beat is a beat on the current-frame port with
``s_cur_tuser[1]`` set. It carries these fields:

=============  ================  ==================================  ============
Field          Bits              Legal values                        Default
=============  ================  ==================================  ============
width ``W``    ``tdata[9:0]``    8 to 512, a multiple of 4           512
height ``H``   ``tdata[25:16]``  4 to 512                            512
scale ``s``    ``tdata[39:32]``  1 to 255                            16
temporal       ``tdata[48]``     0 spatial-only, 1 temporal          0
=============  ================  ==================================  ============

All other bits of ``tdata``, ``s_cur_tlast`` and ``s_cur_tuser[0]`` of a
configuration beat are ignored. A beat with both bits of ``s_cur_tuser`` set
is therefore a configuration beat and never starts a frame. A configuration
beat is illegal when any of its fields is outside the legal values, for
example a width of 0, 6, 510 or 516, a height of 3 or 513, or a scale of 0.

Handshake
---------

The three ports follow AXI4-Stream without ``TKEEP``, ``TSTRB``, ``TID`` and
``TDEST``. Every beat is whole. A beat is transferred at a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both high. Once a source has
raised ``tvalid``, it must hold ``tvalid``, ``tdata``, ``tlast`` and ``tuser``
unchanged until the transfer. A source never waits for ``tready`` before it
raises ``tvalid``. A receiver may raise ``tready`` before any beat is offered
and may lower it again without a transfer.

The block keeps these rules on ``m_out_*`` at all times except in reset (see
Reset), and the sources of ``s_cur_*`` and ``s_prv_*`` must keep them too. The
block can hold any ``tready`` output low and leave gaps between its output
beats for any number of cycles.

Frames and configuration
------------------------

The block takes the size of a frame from its configuration alone. A frame on
the current-frame port opens with the first data beat that has
``s_cur_tuser[0]`` set while no frame is open, and it consists of exactly
``W/4`` data beats for each of its ``H`` rows, in raster order. It closes with
its last data beat, and the start-of-frame beat of the next frame may follow
in the next cycle. Data beats are beats with ``s_cur_tuser[1]`` clear. A
configuration beat accepted while a frame is open is not counted among the
beats of that frame.

Inside an open frame, ``s_cur_tuser[0]`` and ``s_cur_tlast`` are ignored. A
source would normally set ``s_cur_tlast`` on the last beat of every row, but
the block does not check it.

A legal configuration beat is written to a shadow register, and an illegal
one is discarded whole. When a start-of-frame beat is accepted, the frame
takes the contents of the shadow register as its settings. It keeps them on
both input ports, through the lanes and on the output, however many later
frames have started. Which frame a configuration applies to is decided only by
the order of the beats on the port, so the last legal configuration beat
accepted before a start-of-frame beat applies to that frame. Without any
configuration beat, a frame takes the settings of the frame before it, or the
defaults after reset.

Previous frame
--------------

A temporal frame needs the previous filtered frame at its own size, ``W/4``
beats for each of ``H`` rows on ``s_prv_*``, the first with ``s_prv_tuser``
set. The previous-frame port keeps a queue of frames. A frame joins the queue
when the current-frame port accepts its start-of-frame beat, and the port
serves the frames in that order with the settings of each, even when the
current-frame port has moved on to later frames.

The port takes beats only while the frame at the head of its queue is
temporal, and never at or before the edge at which the current-frame port
accepts that frame's start-of-frame beat. A spatial-only frame at the head of
the queue is dropped without any transfer. ``s_prv_tready`` is therefore low
from reset until a temporal frame is queued, and it stays low between the
last previous-frame beat of one temporal frame and the start of the next
temporal frame on the current-frame port, so for the whole of any spatial-only
frame in between.

While the port waits for the start of a previous frame, a beat without
``s_prv_tuser`` is accepted and discarded. Inside the previous frame,
``s_prv_tuser`` and ``s_prv_tlast`` are ignored. The previous frame is counted
by the size of the frame that it serves, and a previous stream of another
length is not detected.

The frame-store DMA must offer no previous frame for a spatial-only frame. The
block cannot tell which frame a previous stream was meant for, so a previous
frame offered while no temporal frame is queued is not taken. It waits and is
used by the next temporal frame.

Output
------

The output carries exactly ``W * H`` pixels of each frame in raster order,
``W/4`` beats per row. ``m_out_tuser`` is set on the first beat of a frame
and on no other beat, and ``m_out_tlast`` is set on the last beat of a frame
(beat ``W/4 - 1`` of row ``H - 1``) and on no other beat. A frame of ``W`` by
``H`` pixels is therefore one packet of ``W * H / 4`` beats that starts with
``m_out_tuser`` and ends with ``m_out_tlast``, up to 65,536 beats (524,288
bytes) at 512 by 512. No output beat marks the end of a row, so a sink that
needs rows counts ``W/4`` beats for each, with ``W`` known from outside the
stream. A frame of 8 by 4 pixels is 8 beats long, with ``m_out_tuser`` on
beat 0 and ``m_out_tlast`` on beat 7, so no legal frame has both flags on one
beat. Frames leave in the order in which their start-of-frame beats were
accepted. Except after a reset, the first beat of a frame follows the last
beat of the frame before it. Configuration beats are not passed to the
output.

The output of a frame depends only on the contents of the two input streams
and the settings of the frame, never on the timing of the beats on any port.
The throughput with the input offered without gaps, and the latency from an
input beat to the output beat that carries its results, are given in the
specification (Throughput and latency).

Back-pressure
-------------

Every port can be stalled for any number of cycles, and the block has no
time-out. When ``m_out_tready`` stays low, the output buffer fills first. The
block then starts no new pixel, and each input port stops accepting once the
line buffers can take no more of its beats. The cycle in which each input
stops is not specified. When ``m_out_tready`` rises again, the held beat is
taken and the block carries on where it stopped.

The same holds during the frame overlap, while the last three output rows of
frame ``N`` are produced from the line buffers and the rows 0 to 2 of frame
``N+1`` are written behind them. An output stall stops that drain, the writes
of frame ``N+1`` wait behind it, and ``s_cur_tready`` falls. Nothing is lost
or reordered. Frame ``N`` ends with the last beat of its last row, which
carries ``m_out_tlast``, and the first beat of frame ``N+1`` follows with
``m_out_tuser`` set. A beat held under a stall keeps its ``m_out_tlast``
until it is taken.

The two input ports are independent within a frame, and the order in which
their beats arrive is free.

Irregular input
---------------

=======================================================  ====================================================================
Case                                                     Outcome
=======================================================  ====================================================================
Configuration beat while a frame is open                 It is accepted into the shadow register. The open frame keeps its
                                                         settings and its beat count, and the next frame takes the new
                                                         configuration.
Configuration beat in the cycle before a start of frame  The frame takes the new configuration.
Configuration beat in the cycle after a start of frame   The frame keeps the earlier settings. The new configuration waits
                                                         for the next start of frame.
Beat with both bits of ``s_cur_tuser`` set               It is a configuration beat. No frame starts.
Several configuration beats before a start of frame      The last legal one applies.
Illegal configuration beat                               It is discarded whole. The shadow register keeps the last legal
                                                         configuration, or the defaults.
Late start of frame                                      Data beats without ``s_cur_tuser[0]`` while no frame is open are
                                                         accepted and discarded. The frame opens with the first beat that
                                                         has the flag.
Early start of frame                                     A start-of-frame flag inside an open frame is ignored, and its beat
                                                         is a data beat of that frame. With ``W = 8`` and ``H = 4``, a source
                                                         that sends 6 beats and then a new frame has the first two beats of
                                                         the new frame taken as row 3 of the old one. The rest of the new
                                                         frame is discarded up to the next start of frame.
Early or late end of line                                ``tlast`` is ignored on both input ports. Rows are ``W/4`` beats
                                                         long, and ``m_out_tlast`` follows the configured width and
                                                         height.
Current-frame source stops in mid-frame                  The block outputs the pixels whose windows are complete and waits
                                                         for the rest without limit.
Previous stream early                                    A previous frame offered before its frame's start of frame is
                                                         accepted on the current-frame port waits with ``s_prv_tready``
                                                         low, and is taken afterwards.
Previous stream late                                     The temporal frame stops at the first pixel that needs a missing
                                                         beat. The other ports stall as under back-pressure, and nothing is
                                                         lost.
Previous stream missing                                  The block stalls until the stream arrives or reset is asserted.
Start of frame or end of line irregular on ``s_prv_*``   As on the current-frame port (see Previous frame).
Previous frame offered for a spatial-only frame          Not taken. It is used by the next temporal frame as its previous
                                                         frame. The DMA must not do this.
=======================================================  ====================================================================

Reset
-----

``rst_n`` is asserted asynchronously and must be held low for at least 4
rising edges of a running ``clk``. Shorter pulses are outside the
specification. Its release is synchronized in two register stages, except in
test mode (``test_mode`` high), where the synchronizer is bypassed.

From the assertion of ``rst_n``, without waiting for a clock edge,
``s_cur_tready``, ``s_prv_tready`` and ``m_out_tvalid`` are low. Reset
discards every frame in flight, the frame open on each input port and the
queue of the previous-frame port. It empties the line buffers logically,
clears the output buffer and loads the defaults into the shadow register, so
a configuration received before reset is lost. ``m_out_tdata``,
``m_out_tlast`` and ``m_out_tuser`` carry no meaning while ``m_out_tvalid``
is low. Reset clears ``m_out_tlast`` and ``m_out_tuser``, so that no control
output is unknown after reset, and ``m_out_tdata`` keeps its value.
``scan_out`` is also known after reset in operation, because each
scan chain ends on a reset flip-flop.

To count the release, number the rising edges of ``clk`` from edge 1, the
first at which ``rst_n`` is sampled high. The synchronizer releases the
registers of the block after edge 2, and they first load at edge 3. Every
``tready`` and ``tvalid`` output is low at edges 1 to 3. ``s_cur_tready``
is high after edge 3, so a beat offered on the current-frame port is accepted
at edge 4. ``s_prv_tready`` stays low until a temporal frame is queued, and
``m_out_tvalid`` until the first result is ready. In test mode the
synchronizer is bypassed, so the registers first load at edge 1, the outputs
are low at edge 1 only, and a beat offered on the current-frame port is
accepted at edge 2.

A reset in the middle of a frame has this outcome on each port:

=============  ==============================================  ==============================================================
Port           While ``rst_n`` is low                          After the release
=============  ==============================================  ==============================================================
``s_cur_*``    ``tready`` low, an offered beat waits           Data beats without ``s_cur_tuser[0]`` are accepted and
                                                               discarded until a start of frame. The new frame takes the
                                                               defaults unless a configuration beat comes first.
``s_prv_*``    ``tready`` low, an offered beat waits           ``tready`` stays low until a temporal frame is queued. Beats
                                                               without ``s_prv_tuser`` are then discarded until a start of
                                                               frame.
``m_out_*``    ``tvalid`` falls even while a beat is offered,  The next beat is the first beat of a new frame, with
               so the frame in progress is cut short without   ``m_out_tuser`` set.
               ``m_out_tlast``
=============  ==============================================  ==============================================================

A beat is transferred only at an edge at which both ``tvalid`` and
``tready`` are high. A beat offered on ``s_cur_*`` or ``s_prv_*`` when
``rst_n`` falls was either taken before the assertion or is still waiting
after the release. A beat offered on ``m_out_*`` and not taken before the
assertion is lost, even one with ``m_out_tlast`` set. A frame cut short by
reset therefore has no beat with ``m_out_tlast``, so a sink that ends a
packet at ``m_out_tlast`` must also end it before every beat with
``m_out_tuser`` set, and must discard a packet of fewer than ``W * H / 4``
beats. The sink of ``m_out_*`` must accept ``m_out_tvalid`` falling without
a transfer at reset, which AXI4-Stream allows only there. After a reset of
the block alone, the sources restart their streams from a start of frame. A
start-of-frame beat that is still offered then is the first beat of the
restarted stream. On ``s_cur_*`` its frame takes the defaults after a reset
and the kept configuration after a run, and on ``s_prv_*`` it starts the
previous frame of the first temporal frame.

Memory self-test
----------------

The block has a built-in self-test of the twelve line-buffer SRAMs. A chip
test controller starts it on ``mbist_start`` and reads the result on
``mbist_done`` and ``mbist_fail``. The self-test runs in operation, with
``test_mode`` and ``scan_en`` low, at the core clock.

A run takes these steps:

1. The test controller holds ``test_mode`` and ``scan_en`` low and raises
   ``mbist_start``. It keeps ``mbist_start`` high for the whole run.
2. The block stops both input ports, abandons the frames in flight, and
   tests every macro. A beat already offered on ``m_out_*`` stays offered
   until it is taken.
3. ``mbist_done`` rises 5,129 cycles after the first edge at which
   ``mbist_start`` is sampled high. ``mbist_fail`` is valid from then on.
4. The test controller reads ``mbist_fail`` and lowers ``mbist_start``. The
   block returns to operation and waits for a start of frame, as after
   reset, with the configuration in force kept.

Number the rising edges of ``clk`` from edge ``S``, the first at which
``mbist_start`` is sampled high after it was sampled low. A rise is taken
only if the block is in operation, ``mbist_start`` was sampled low at some
edge from edge 3 after the release of reset on (see Reset), and both
``test_mode`` and ``scan_en`` are low at edge ``S + 1``. A rise while
``mbist_done`` is high, during an abandoned run or while the block waits to
return to operation is not taken. A rise that is not taken is ignored until
``mbist_start`` falls and rises again.
A taken run has these events:

============================  ===================================================================
Edge                          Event
============================  ===================================================================
``S``                         ``mbist_start`` is loaded into its pin register
``S + 1``                     the run starts: ``mbist_fail`` clears and the block's function is
                              held clear from this edge on
``S + 2`` and later           ``s_cur_tready`` and ``s_prv_tready`` low, no new output beat, no
                              access on the functional port of any macro
``S + 4`` to ``S + 5127``     ``A_BIST_EN`` high at every macro
``S + 6`` to ``S + 5125``     5,120 memory operations, one at every edge, at all twelve macros
``S + 5128``                  ``mbist_fail`` loads the result
``S + 5129``                  ``mbist_done`` rises
============================  ===================================================================

The edges of ``A_BIST_EN`` and of the operations are the ones at which the
macros sample their pins. Each macro is written and read through its own
test port (``A_BIST_EN`` high), which is clocked by the same net as its
functional port. No functional input of a macro gains a multiplexer.

``mbist_fail[6 f + m]`` is the result of macro ``m`` (0 to 5) of the line
buffer of frame ``f`` (0 for the current frame in the north strip, 1 for the
previous frame in the south strip), the instance
``g_frame[f].u_line_buffer.g_macro[m].u_sram.u_macro``. A bit is set when at
least one read of its macro differed from the expected word in at least one
bit. It stays set until the next taken start or reset. ``mbist_done`` stays
high until ``mbist_start`` falls.

Now number the edges from ``F``, the first at which ``mbist_start`` is
sampled low after a taken rise. If ``F`` is ``S + 5129`` or later, the run
was complete. ``mbist_done`` falls after edge ``F + 1``, and the block
returns to operation at the first edge from ``F + 1`` on at which
``m_out_tvalid`` is low before the edge. If that edge is ``E``, the
registers of the block first load at ``E + 1``, ``s_cur_tready`` is high
after ``E + 1``, and a beat offered on the current-frame port is accepted at
``E + 2``. A rise of ``mbist_start`` is taken again from edge ``E + 1`` on.
``mbist_fail`` keeps the result.

If ``F`` is ``S + 5128`` or earlier, the run is abandoned and
``mbist_done`` does not rise. Operations stop after edge ``F + 2`` (or after
the last one, at ``S + 5125``), and ``A_BIST_EN`` is low at the macros from
edge ``F + 5`` or ``S + 5128``, whichever comes first. ``mbist_fail`` stays
clear if ``F`` is ``S + 5127`` or earlier. At ``F`` equal to ``S + 5128`` it
loads the result at that edge, though ``mbist_done`` stays low. The block
returns to operation at the first edge from ``F + 5`` on at which
``m_out_tvalid`` is low before the edge, with the same count as above.

On ``m_out_*`` a run keeps the handshake rules. A beat that is offered at
edge ``S + 1`` and not taken stays offered, with its ``m_out_tdata``,
``m_out_tlast`` and ``m_out_tuser`` unchanged, until it is taken, however
long the run lasts. No other beat follows it. The frame in progress is cut
short and ends without ``m_out_tlast``, unless the held beat carries it,
exactly as after reset (see Reset). A beat transferred on ``s_cur_*`` or
``s_prv_*`` at edge ``S + 1`` or earlier belongs to the abandoned frames and
is discarded. Beats offered later wait until the block returns to operation.
After a run the sources restart their streams from a start of frame. A
start-of-frame beat that is still offered then is the first beat of the
restarted stream. On ``s_cur_*`` its frame takes the defaults after a reset
and the kept configuration after a run, and on ``s_prv_*`` it starts the
previous frame of the first temporal frame.

The configuration in force is kept. A frame that starts after a run without
a configuration beat takes the settings of the last legal configuration beat
accepted at or before edge ``S + 1``, or the defaults if there was none
since reset. Data beats accepted at edge ``S + 1`` are discarded. The contents of the line buffers are lost, and the block's
output after a run does not depend on anything that it received before the
run.

Reset during a run ends it at once. ``A_BIST_EN`` and the memory enables of
both ports fall with ``rst_n``, ``mbist_done`` and ``mbist_fail`` clear, and
the block is as after any reset. ``mbist_start`` must then be sampled low
before a new rise is taken. The contents of the macros are lost, so the
data sheet's rule of no access in the cycle before an ``A_BIST_EN`` change
does not apply to a reset. ``A_BIST_EN`` and ``A_BIST_MEN`` of every macro
are low while ``test_mode`` is high, so scan shift and capture never reach
the test port. The functional port's ``A_MEN`` follows the scan-loaded
registers in capture. ``test_mode`` or ``scan_en`` rising during a run is
outside the specification, and the result of such a run is not defined.
