Chebec-NLM design review
========================

The plan of the block was reviewed twice, by reading it against the
requirements alone. Every finding below was shown by working a concrete case
through the plan, and the plan and the specification were changed for each.
R1 to R8 were found in the first reading and S1 to S4 in the second. The tests
named below are runs of the top-level testbench, selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Beat A is offered from cycle 100, and the sink holds ``m_out_tready``
       high in cycles 100 and 101. With the ready registered, the block sees
       that A was taken only after it has loaded the output register for
       cycle 101. Holding A sends it twice (68 pixels in row 0 of a frame 64
       wide), and dropping it loses A whenever the sink lowers the ready.
     - serious
     - ``m_out_tready`` drives the load enable of the output register and the
       read pointer of the output buffer directly. It is the only port with
       logic behind it.
     - ``backpressure`` (random ready with single-cycle pulses and long
       stalls), and the timing of the ``m_out_tready`` path at sign-off
   * - R2
     - The next frame waited for the drain of the last three rows, so a frame
       cost ``5 W (H+3)`` cycles. Back-to-back 64x64 frames cost 21,440
       cycles for 4,096 pixels, 5.23 cycles per pixel.
     - serious
     - The rows 0 to 2 of the next frame are written during the drain, column
       by column behind it, so a frame costs ``5 W H`` cycles.
     - ``workload`` (at least three frames back to back, at most 5.0 cycles
       per pixel), ``sizes`` (a wider and then a narrower frame back to back)
   * - R3
     - With ``W = 64`` the last beat of a row (columns 60 to 63) completes
       pixels 57 to 63 through the mirror. With all five cycles of each pixel
       issued after that beat, the last group leaves about 60 cycles later,
       and reordering only moves the miss to the group before.
     - serious
     - Split issue. Cycles that read only stored rows are issued ahead of the
       completing beat and only the late cycles follow it, with eight partial
       sums in the accumulator. The budget of the worst bounded group is 37
       cycles. The last three rows of a frame have a bound of their own.
     - ``latency`` (every column position, the row end, output row 0 and the
       smallest width)
   * - R4
     - An 8x4 temporal frame is followed by a 512x512 spatial-only
       configuration and the next frame. Switching at the new start of frame
       gates lanes 5 to 9 and changes the row length under the last pixels of
       the old frame. Switching after its last output gives the first pixels
       of the new frame the old scale and width.
     - serious
     - The configuration travels with the frame. Each stage holds the
       settings of the frame that it is working on.
     - ``config`` (back-to-back frames that alternate size, scale and temporal
       enable, checked pixel by pixel against the model)
   * - R5
     - After a temporal 64x48 frame the DMA offers the next previous frame at
       once. The port opened about 1,000 cycles after the last input beat,
       but the next configuration, spatial-only, came at 1,500 cycles, so
       about 500 beats were taken for a frame without a previous stream.
     - serious
     - The port takes the beats of a frame only after the current-frame port
       has accepted its start of frame, and only for a temporal frame. The
       start-of-frame flag of the previous stream is checked.
     - ``previous`` (a spatial-only frame after a temporal one with the
       previous stream offered early)
   * - R6
     - Between the SRAM strips the array is 1,193 by 1,520 um (1.81 mm2) and
       had to hold the ten lanes (about 1.48 mm2) and the windows
       (0.15 mm2), 90% density, while the west 587 um held about 0.1 mm2.
     - serious
     - A west band 200 um wide holds only the port registers, front ends,
       normalizer and output stage. The lane groups reach west from the
       strips to that band at about 60% density.
     - placement density map of the first placed design, recorded in runs/
   * - R7
     - A channel 40 um wide between two macro rows has 190 tracks on Metal3
       and Metal5 toward its only exit, and about 263 nets needed it (138%).
     - moderate
     - The macros of a channel are read in turn onto one read bus of about
       120 nets. The channel starts at 60 um and is widened from the
       congestion map.
     - global-route congestion map at each channel mouth, recorded in runs/
   * - R8
     - Stored columns read only when the beat arrives reach the window two
       cycles after the window load of the latency budget.
     - moderate
     - Stored rows are prefetched at least one beat ahead of the incoming
       row, across row changes too.
     - ``latency``
   * - S1
     - The last previous-frame beats of a temporal frame arrive after the
       current-frame port has accepted the start of a spatial-only frame.
       With one configuration for both ports, the previous-frame port took
       the mode of the new frame and closed, so those beats were never taken
       and the block hung.
     - serious
     - The previous-frame port has its own queue of frame configurations and
       serves each frame in order with its own settings.
     - ``previous``
   * - S2
     - The last pixels of a frame are still in the lane pipeline and the
       normalizer when the next frame, with another scale or temporal enable,
       loads its settings into a stage. Those pixels are finished with the
       new settings.
     - serious
     - Every issued cycle carries the scale, temporal flag and framing flags
       of its pixel, and every output entry its framing.
     - ``config``
   * - S3
     - Each lane loaded the reference patch once per pixel. With split issue,
       early cycles of later pixels go out before the late cycle of a pixel,
       so that late cycle was scored against the patch of another pixel.
     - serious
     - The reference patch is selected for every issued cycle and travels
       with it through a pipeline register.
     - ``latency``, and ``backpressure`` with slow input, which lets the
       early cycles run ahead
   * - S4
     - A DMA that offers a previous frame for a spatial-only frame sees it
       wait, and the next temporal frame takes it as its own previous frame.
     - moderate
     - None in the block. The frame-store DMA must offer no previous frame
       for a spatial-only frame, as the interface requires.
     - ``previous``

Two figures of the plan were also corrected. The derated clock-to-output of
the SRAM is up to 5.70 ns, and the input hold of the macro at the slow corner
is 1.08 ns on ``A_DIN`` and 0.85 ns on the address and enables. Sign-off
timing at the slow corner covers both.

Changes after the review
------------------------

One change to the plan was made after both readings, to bring the outline
under 5 mm2 (run r02). The plan gave each lane a registered copy of the
reference patch and registered its operand select at the lane input. The
window already registers each lane's candidate patch, its code and the
reference patch once per issued cycle, so the lanes now read those registers
directly in their difference stage. The reference patch still leaves a
register with no logic in front of its fan-out, but the difference stage of
every lane now sits at the far end of that fan-out. The placed design meets
this path with 0.415 ns to spare (r02). This change has not yet been given a
review of its own.
