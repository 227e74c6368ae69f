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
       sums in the accumulator. The budget of the worst bounded group is 39
       cycles (37 before the front end gained registers, see T5). The last three rows of a frame have a bound of their own.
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
reference patch once per issued cycle, so the lanes read those registers
directly in their difference stage.

That change was reviewed on its own, apart from its design, from the
requirements and the specification as documents, with the RTL and the
routed block of run r07 (its netlist, DEF, parasitics and sign-off reports)
as the object under review. The review worked the fan-out of the
reference patch and candidate registers to the ten lanes, operand isolation in
the lanes, lanes 5 to 9 in spatial-only frames, and timing and power at the
nearest and farthest lanes, and reported only faults that a simulation or a
report line showed. T1 to T5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The spatial-only run, simulated on the layout netlist with every
       flip-flop started from a defined state, toggles 2.5 million times in
       the difference stage of each of lanes 5 to 9 (546 nets a lane), with
       their clock gates closed. The one reference register of the current
       window changed in every issued cycle and drove all ten lanes, so the
       previous-frame lanes were not quiet, as the requirements ask. Cost
       0.45 mW at the typical corner.
     - serious
     - The current window keeps a second reference register for lanes 5 to
       9, which loads only on temporal cycles (``ref_patch_temporal`` in
       ``nlm_window``). It also splits the fan-out of the reference patch
       between the two halves of the array.
     - ``make quiet-sim``: the spatial-only run with a monitor that counts
       cycles in which an operand of lanes 5 to 9 or the window-1 select
       changes. It failed before the fix (61,192 of 61,679 cycles) and
       passes after it.
   * - T2
     - In the same run the sequencer's copy of the issued cycle for window 1
       (``first_issue[1]``) toggled 259,038 times, as often as in the
       temporal workload, and its selects switched the candidate
       multiplexers of window 1 in every spatial-only cycle (about 50
       million toggles in front of registers that never load). Cost about
       3.9 mW.
     - moderate
     - The window-1 copy loads only on temporal cycles.
     - ``make quiet-sim``, as for T1
   * - T3
     - The own power check simulated the netlist from X. The data registers
       of window 1 and lanes 5 to 9 have no reset and were never loaded in the
       spatial-only run, so 50,541 of 167,351 nets stayed X for more than
       half of it, and changes between X and a value were not counted. The
       spatial-only figure read 90.30 mW, against 94.65 mW from a defined
       start, while the check reported activity on every pin.
     - moderate
     - The power runs start every flip-flop from a defined state, and the
       check fails when more than a small share of nets stays unknown for
       most of a run.
     - ``make power``
   * - T4
     - The tightest setup path of run r07 (0.036 ns at the slow corner) ran
       from the sequencer's window-1 select register, placed beside the
       sequencer in the west, to the candidate codes of window 1, 1.38 mm to
       the east through six weak repeaters with slews of 0.48 to 0.78 ns.
     - moderate
     - Not fixed at its placement. The repair now works on parasitics that
       equal sign-off's and the placement stage repairs with the later
       stages' margins, and the path has 0.082 ns at the slow corner in the
       release layout (run r18), where it is no longer the worst. A copy of the select
       placed with each window remains open in the README.
     - sign-off slack, run r19
   * - T5
     - The latency run measures 39 cycles for the worst bounded group, while
       the specification's budget summed to 37 and said so. A trace of the
       group showed that the budget left out the beat FIFO of the front end,
       the registered write grant and the registered arrival flag, and gave
       the accumulator one cycle too many. The limit of 46 cycles is met.
     - minor
     - The budget in the specification lists every registered step and sums
       to the measured 39 cycles.
     - ``latency``

The figures of T1 to T3 were taken on the layout of run r07.

Release 1.2 interface change
----------------------------

Release 1.2 moves ``m_out_tlast`` from the last beat of every row to the last
beat of each frame. The change was reviewed by reading the requirements, the
interface and the change alone, and working the smallest and largest frames,
back-to-back frames of different sizes in the frame overlap, a stall on the
last beat, a reset in mid-frame, a configuration beat between frames and a
late previous stream through them. Those cases were found sound. The
findings below are faults of the interface text, and each was fixed in
:doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A 512x512 frame is cut by reset after 1,000 output beats, or an 8x4
       frame is cut while beat 7, which carries ``m_out_tlast``, is held
       under a stall. The frame ends without ``m_out_tlast``, so a DMA that
       ends a packet only at ``tlast`` joins it to the next frame (66,536
       beats, or 15 with ``tlast`` on beat 14). The text also said that every
       frame starts after the last beat of the frame before it.
     - serious
     - Output says "except after a reset". Reset states that a frame cut by
       reset has no beat with ``m_out_tlast``, and that a sink must also end a
       packet before every beat with ``m_out_tuser`` and discard a packet of
       fewer than ``W * H / 4`` beats.
     - ``reset`` (reset in mid-frame and under an output stall, the first
       beat after the release checked for ``m_out_tuser``, and ``m_out_tlast``
       checked on every beat)
   * - U2
     - The text said that a beat offered when ``rst_n`` falls is either taken
       or still waiting after the release, while the reset table clears the
       output. For an 8x4 frame whose beat 7 is held, a DMA waiting for that
       beat waits for ever.
     - moderate
     - The sentence is split by port: a beat offered on ``m_out_*`` and not
       taken before the assertion is lost, even one with ``m_out_tlast``.
     - ``reset`` (the output stall before the third reset)
   * - U3
     - A sink built for release 1.1 that takes a row per packet (128 beats
       at most) or moves to the next line at each ``m_out_tlast`` writes all
       four rows of an 8x4 frame into one line. Releases did not say what
       such a sink must change.
     - moderate
     - Releases states that each frame is one packet of ``W * H / 4`` beats,
       up to 65,536, and that the sink counts rows of ``W/4`` beats itself.
     - ``sizes`` (frames of 8x4, 512x4, 8x512 and 64x32 back to back, each
       last beat held for 30 cycles), ``framing``
   * - U4
     - "Transfer" meant one beat in Handshake and one frame in Output and
       Reset, and the two readings differ exactly at a reset.
     - minor
     - Output and Reset say packet and frame. Transfer keeps its meaning of
       one beat.
     - not a test case
   * - U5
     - The port table called ``s_cur_tlast`` and ``s_prv_tlast`` an end of
       line, while a DMA that stores each frame as one packet replays the
       previous frame with ``tlast`` only on its last beat.
     - minor
     - Both are described as ignored by the block.
     - ``framing`` (random ``tlast`` on both inputs)

The Releases section of the interface named in U3 is now in
:doc:`releases` (Release 1.2, Interface), and the rule of one packet per
frame stands in the interface's Output section.

The review could not judge from these documents whether a metal-only
change without a new state bit can still tell the end of the last row of a
frame that drains during the overlap with the next one. The change takes the
flag from the sequencer's early stream, which counts the rows of each frame
with that frame's own settings, and ``sizes`` runs frames of different heights
back to back through the overlap.

Release 1.3 timing plan of the 180 MHz grade
--------------------------------------------

The timing plan of the 180 MHz grade (see the grade's section under Release
1.3 in :doc:`releases`) changes the clocking of the block, so it was
reviewed on its own from the requirements, the specification and the
grade's targets alone, working each class of path through at
the slow and fast corners in the functional and shift modes. The figures of
the failing cases are the plan's, taken on the 1.1 layout timed at 5.555 ns
(record r34). The fixes were taken into the grade's flow and plan, and the
runs named below show them on the grade's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The macros' clock lead moves slack one for one between the read and
       the SRAM inputs. At the 1.1 lead of 0.658 ns they had -0.059 and
       +0.011 ns, a sum of -0.048 ns that no lead closes, and the plan gave a
       floor of 0.72 ns but no ceiling.
     - serious
     - The grade repairs the inputs at 5.555 ns, which took them to +0.87 ns
       at a lead of 0.68 ns (r36). The branch keeps its floor (0.6 ns in
       the grade's settings), and a macro whose read still misses gets a
       later clock for its own capture bank, up to three buffers behind the
       bank's clock gate, only while the paths out of the bank keep 0.5 ns.
       ``make grade-paths`` prints the read and the inputs of every macro.
       (The target is in release 1.3's commit f5d3b0c.)
     - r37: reads +0.137 to +0.430 ns, inputs +0.772 to +1.335 ns at the slow
       corner; hold into the macros +0.254 ns and out of them +1.329 ns at
       the fast corner
   * - G2
     - The plan had no row for the reset. The bound on ``rst_n`` is scaled
       with the period (2.75 ns) while the port budgets are not, and the
       synchronized release must meet recovery at every reset flip-flop in
       one cycle.
     - moderate
     - The bound is internal: ``rst_n`` reaches only the two synchronizer
       stages in the functional mode, and the chip's arrival of the reset is
       not timed against the core clock, so half the period stands. The plan
       gains rows for ``rst_n`` to the synchronizer and for the release
       (recovery at slow, removal at fast).
     - r37: ``rst_n`` +2.036 ns, release +1.245 ns (recovery, slow) and
       +0.331 ns (removal, fast)
   * - G3
     - Moving the window-1 select copies to their loads could move their
       clock gate, whose enable class had +0.004 ns.
     - moderate
     - The move takes only the flip-flops. Their gate stays where placement
       put it, and the clock tree reaches the moved flip-flops from it.
     - r37: clock gates' enables +0.600 ns, select copies' inputs +2.394 ns,
       window-1 select +0.346 ns
   * - G4
     - The accumulator missed by 0.380 ns with no split into logic and wire
       and no fallback, and the lanes' products, the division and the
       reciprocal codes missed by up to 0.258 ns.
     - moderate
     - The grade synthesizes at 5.555 ns and its setup repair may rebuild
       logic cones. A register stage in the accumulator (latency 40) stays
       the fallback and was not needed.
     - r37: accumulator +0.158 ns, every other register path above it;
       latency 39
   * - G5
     - The plan gave hold at the fast corner alone and left out the shift
       mode, though the grade has a new tree and new chains.
     - moderate
     - The final stage times both modes at all three corners, and the
       grade's figures are given for each.
     - r37: hold +0.302, +0.192 and +0.103 ns at slow, typical and fast in
       both modes; shift setup +25.38 ns
   * - G6
     - Synthesis and repair at 5.555 ns grow the cells in the frozen
       outline, which raises utilization and power, with no estimate.
     - moderate
     - The grade's cells, utilization and power are recorded against 1.2's
       and judged against the grade's limits.
     - r37 and the README's table of the grade (now in :doc:`releases`,
       Release 1.3)
   * - G7
     - A new implementation changes the antenna figures of the abstract's
       pins, so the LEF cannot equal 1.1's byte for byte.
     - minor
     - ``make grade-lef`` requires every line but the antenna figures to equal
       1.1's (outline, pins, layers, shapes, obstructions) and lists the
       antenna figures that differ, pin by pin. 1.2's abstract equals 1.1's.
     - ``make grade-lef`` in the release run of 1.3 (the target is in
       release 1.3's commit f5d3b0c)

The review could not check the SRAM's minimum cycle time and pulse widths
at 5.555 ns from these documents. The macro's data sheet (Timing
Characteristics) gives a clock-to-data-out of 5.32 ns at the slow corner and
a one-cycle access, and no minimum cycle time. The macro's slow Liberty view gives
minimum pulse widths for its clock, which the sign-off command's pulse-width
checks read with every other clock pin, and they pass in every mode and
corner of the grade (r38, worst 2.30 ns at the slow corner, on a
flip-flop's clock pin). The view gives no minimum period, so the macro's
cycle time at 5.555 ns rests on the kit's characterization, which no check
here reads.

Release 2.0 memory self-test
----------------------------

The plan of release 2.0 (see the specification's section on the memory
self-test) was reviewed twice. The first reading, of the plan against the
requirements, the SRAM's data sheet, model and Liberty and the released
documents and RTL, found B1 to B5, and the plan was fixed for each before
the specification was written. The second reading, of the specification
and the interface against the requirements and the macro's views, found B6
to B12, and both documents were changed for each. The bench runs named
below are runs of 2.0's testbench, and the fault runs are runs of the
project's own self-test bench (``make bist-faults`` at release 2.0's commit
d29daea, now ``make faults``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A netlist started at all ones leaves ``A_BIST_EN`` high after reset,
       and the functional port then does nothing.
     - serious
     - Every register that drives ``A_BIST_EN`` or a memory enable is reset
       to 0 by the synchronized reset, and a reset in the middle of a run
       drops them at once.
     - reset simulation with ``A_BIST_EN`` and ``A_BIST_MEN`` of all twelve
       macros checked; the bench's gate-level runs from all ones and random
       starts; a reset in the middle of a run, then a frame checked against
       the model
   * - B2
     - ``A_BIST_CLK`` on any net but the macro branch loses the 0.66 ns
       lead, so a self-test read misses by 0.02 to 0.13 ns, and the
       Liberty's only read arc starts at ``A_CLK``, so sign-off would not
       see it.
     - serious
     - ``A_BIST_CLK`` is on the same ungated net as ``A_CLK``, both pins on
       the macro's branch.
     - a final-stage check that each macro's two clock pins share one net;
       the clock report lists both pins at both corners
   * - B3
     - A start under an output stall withdrew the offered beat, which
       AXI4-Stream allows only in reset.
     - serious
     - The output register stays on the block's reset, so the held beat
       stays offered until taken. The abandoned frame ends without
       ``m_out_tlast``.
     - a start under an output stall at every beat position of a frame,
       with an AXI4-Stream assertion on ``m_out_*`` outside reset
   * - B4
     - A sticky bit beside a north macro drives a south pin about 3.3 mm
       away, about 2 ns of the 2.2 ns left after the 3.1 ns budget.
     - serious
     - ``mbist_start`` is registered at its pin and acts a cycle later.
       ``mbist_done`` and ``mbist_fail`` come from registers beside their
       pins, and ``mbist_done`` rises after the copy.
     - sign-off slack of the ``mbist_*`` ports in both modes at every corner
   * - B5
     - Scan capture could change ``A_BIST_EN`` with an access in the next
       cycle, against the data sheet's rule of no access in the cycle
       before and after it changes.
     - serious
     - While ``test_mode`` is high, ``A_BIST_EN`` and ``A_BIST_MEN`` are 0
       at every macro.
     - a gate-level shift and capture with a monitor at every macro that
       fails on an access within a cycle of an ``A_BIST_EN`` change; the
       same monitor in the self-test and reset runs
   * - B6
     - With ``m_out_tready`` low, a run cleared the output pixels while
       ``m_out_tvalid`` and ``m_out_tlast`` stayed high, so the DMA would
       take four zero pixels that close a frame.
     - serious
     - The whole output register stays on the block's reset. Its pixels
       have no reset and load only when a beat is taken, and the
       specification lists them.
     - the bench's run of a start under an output stall, with a held beat
       that carries ``m_out_tlast`` and stability of ``m_out_tdata``,
       ``m_out_tlast`` and ``m_out_tuser`` asserted while it waits
   * - B7
     - A legal configuration beat accepted at ``S + 1`` sits in the pin
       register when the function's reset clears it, so it never reaches
       the shadow register, though the interface promised it.
     - moderate
     - The valid registers at the input pins stay on the block's reset, so
       the beat reaches the shadow register at ``S + 2``, as the interface
       promises.
     - the bench's configuration beats at the edges around the start, then
       a frame without a configuration beat checked against the model
   * - B8
     - A controller that lowers ``mbist_start`` to be sampled low at
       ``S + 5128`` sees ``mbist_fail`` load the result, though the
       interface said it stays clear for every abandoned run.
     - minor
     - The interface gives the cases: clear up to ``S + 5127``, loaded at
       ``S + 5128`` without ``mbist_done``, and ``A_BIST_EN`` low from
       ``F + 5`` or ``S + 5128``, whichever comes first.
     - the bench's abandoned runs at early and late edges, with the
       monitor
   * - B9
     - No check times ``A_BIST_EN``: the Liberty has no timing group on it,
       so its 1.3 mm net from the strip stage is not an endpoint, and the
       two empty cycles rest on no constraint.
     - moderate
     - The functional constraints bound the path to each ``A_BIST_EN`` pin
       to one clock period, with a written reason. The specification says
       that a reset during a run breaks the data sheet's rule harmlessly.
     - sign-off timing of the twelve ``A_BIST_EN`` paths at every corner
   * - B10
     - The power estimate left out the 576 test data pins, which toggle in
       about 70% of the cycles (about 8 mW), and said that the function's
       clock gates stay shut, which would keep the capture banks from
       loading a self-test read.
     - minor
     - The estimate is about 91 mW for the macros. The capture banks' gates
       open on every self-test read.
     - the fault-free run, and the power check on the self-test run with
       the macros' figure
   * - B11
     - The checkerboard is logical: the macro interleaves the bits of a
       word and maps the low address bits to columns, so vertical
       neighbours in the array hold equal values, and coupling between bits
       of one word was claimed without support.
     - minor
     - The specification calls the pattern logical and does not claim
       coupling between bits of one word.
     - none needed beyond the fault bench
   * - B12
     - The interface said that every memory enable is low while
       ``test_mode`` is high, but scan capture drives the functional
       ``A_MEN`` from scanned registers, so a monitor written from it
       would fail.
     - minor
     - The interface names ``A_BIST_EN`` and ``A_BIST_MEN``.
     - the gate-level shift and capture with the monitor

Each covering run passed on the layout of record r40: the reset simulation
on the RTL, the synthesized and the layout netlist with all twelve macros'
enables probed, the monitor in the reset, scan and fault benches with no
access near an ``A_BIST_EN`` change and both enables low throughout scan
shift and capture, every macro's two clock pins on one branch net with
equal arrivals at both corners, the ``mbist_*`` ports at +1.581 ns (input)
and +1.473 ns (output) at the slow corner, the ``A_BIST_EN`` bound at
+2.035 ns, the self-test run's power and IR drop from the sign-off command,
and the fault bench's five fault classes in every macro. The bench's runs
with the start under an output stall, at the edges around the start and
abandoned at early and late edges pass on the RTL; their gate-level runs are
the sign-off command's.
