Chebec-NLM integration
======================

``chebec_nlm`` is a hard macro on IHP SG13G2. It is placed beside the
frame-store DMA with its stream pins on the west edge, where the stream
interconnect of the chip runs, and it needs one supply, one clock, one reset
and the scan controls. Its ports and their behaviour are given in
:doc:`interface`. The figures below come from the layout of release 2.1,
built in run r49 and signed off in the release run r51. A figure that was
measured on the layout of an earlier release names its run. The README lists
every target with its figure, and :doc:`releases` gives the figures of every
release.

Views
-----

``make views`` builds every view from the routed database into
``build/chebec_nlm/views``, and ``make signoff`` builds them too. None is kept
in the repository. The same target checks them (see Checks of the views).

===============================  ==================================================================
File                             Content and how it is made
===============================  ==================================================================
``chebec_nlm.gds``               full layout, the routed DEF merged with the kit's cell and SRAM
                                 layouts in KLayout
``chebec_nlm.lef``               abstract: outline, every pin on its layer, supply pins on
                                 TopMetal1, obstructions over Metal1 to Metal5 and TopMetal1 that
                                 leave only the pins open, antenna gate and diffusion areas on
                                 each signal pin, nothing on TopMetal2
``chebec_nlm_<corner>.lib``      timing model of the ``func`` mode at the slow (1.08 V, 125 C),
                                 typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corner, each
                                 written with that corner alone loaded, on its own SPEF, from
                                 the constraints without ``set_driving_cell``
``chebec_nlm.v``                 routed netlist with the scan chains, for simulation and timing
``chebec_nlm_lvs.v``             routed netlist with supply connections, fill, tap and antenna
                                 cells, for the chip's LVS
``chebec_nlm.<corner>.spef``     parasitics of the routed block for each RC corner of sign-off:
                                 the kit's rules, 20 ohm a via cut, capacitance scaled by 1.12
                                 (slow), 1.0 (typical) and 0.88 (fast)
``chebec_nlm_func.sdc``,         constraints of each mode as the block was signed off; both read
``chebec_nlm_shift.sdc``         the sign-off command's helper ``/opt/signoff/sdc.tcl`` for their
                                 port budgets
``chebec_nlm_pins.csv``,         every pin with its direction, edge, order along the edge,
``chebec_nlm_pins.rst``          layer and center, generated from the final DEF by
                                 ``scripts/pin_table.py``
===============================  ==================================================================

The west order is frozen in ``flow/west_pins.txt``, from which the pins are
placed, and the check confirms that the DEF keeps it.

Timing views
~~~~~~~~~~~~

The views model the block from its ``clk`` pin, so they carry the clock
insertion delay of the block's tree (see Clock and reset). The setup and hold
checks at the inputs already include the block's 5% derates on cells and
wires, and the clock-to-output arcs are written without them. The chip must
derate the block's arcs as it derates its own cells and add no further check
derate on them. The maximum delay on ``rst_n`` (3.0 ns without clock latency)
cannot be expressed in Liberty and must be repeated in the chip's
constraints. ``scan_en`` and ``test_mode`` have no arcs, because they are
constant in the ``func`` mode, and the ``shift`` mode has no view.

The kit characterizes the SRAM's fast view at -55 C rather than -40 C. The
block's fast view states the cells' -40 C and contains the SRAM's -55 C
figures, which are the faster of the two and so the safer for hold.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Each view is read back by the tool that would use it: the timer links each
Liberty as one instance in a wrapper netlist, the router reads the LEF beside
the kit's technology LEF, and KLayout reads the GDS. The pin names,
directions and widths of the LEF, the three Liberty files and both netlists
equal the ports of ``rtl/chebec_nlm.sv``, and the LEF's outline and pins
equal the final DEF's. At each corner, the setup and hold slack of every port
timed through the view equals that of the routed block timed on its SPEF
within 10 ps. The largest difference was 3.2 ps (run r49), from the linear
interpolation of the view's tables between their load points, so 10 ps leaves
room for other loads of the same range. The check failed as it should on a
LEF with one pin moved, on a Liberty without one pin, and on the slow view
put in place of the fast one.

Outline and pins
----------------

The outline is a rectangle 1.3 times as tall as it is wide, with its long
sides facing west and east, and its area is within 5 mm2 (see the README for
its size). The stream pins are on the west edge on Metal3, from north to
south in the order current frame in, filtered frame out, previous frame in.
Within each group they follow the order of the frame-store DMA, which is
frozen with the RTL. ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out`` are on the south edge on Metal4, west
of the south SRAM strip. The self-test's ``mbist_start``, ``mbist_done`` and
``mbist_fail[11:0]`` are on Metal4 on the south edge, east of these pins at
the same pitch. The LEF gives the layer and position of every pin,
and the pin table (``chebec_nlm_pins.csv``) lists them with their centers.

The block routes its signals on Metal2 to Metal5 and its power grid on Metal5
and TopMetal1. TopMetal2 is reserved for the chip, and the block draws nothing
on it.

Supply
------

The block has one supply net (``VDD``) and one ground net (``VSS``), and the
array supply of the SRAMs is tied to ``VDD`` inside the block. The supply
pins are the block's TopMetal1 straps: vertical, 2.2 um wide, at a pitch of
75.6 um for each net, 25 for ``VDD`` and 26 for ``VSS``, over the whole
height of the core. They feed the Metal1 rails through via stacks, and
Metal5 stripes over the SRAMs join the macros' Metal4 supply pins. The chip's
grid must connect to every strap from TopMetal2, which the block leaves
entirely to the chip.

The static IR drop inside the block, computed by sign-off with ideal supplies
at the TopMetal1 pins and the workload's power, is 0.145% on VDD and 0.108%
on VSS (run r51). A self-test run, in which every macro is accessed in every
cycle, gives 0.140% on VDD and 0.103% on VSS (run r51). Of the 3% that the
specification allows each rail, that leaves the rest to the chip's grid from
its pads or bumps down to the block's straps.

Clock and reset
---------------

``clk`` is the only clock. It runs at 160 MHz (6.25 ns) in operation and at
25 MHz (40 ns) for scan shift, and the SDC names it ``clk`` in both modes.
Every unit of the block has its own clock gate, so the clock can keep running
while no frame is sent. ``clk`` may stop between any two edges, and the block
carries on at the next edge. The block was timed with a setup uncertainty of
190 ps and a hold uncertainty of 50 ps, which must cover the jitter of the
clock that the chip delivers to the pin.

The clock pin is on the south edge, and the block's own tree reaches its
registers after the insertion delay below, measured from the pin on the
routed block (``make clock-report``, nominal arrivals, run r49). The SRAM
clocks are deliberately earlier than the registers, because the SRAM read
path needs the lead. Each macro's ``A_CLK`` and ``A_BIST_CLK`` are on one
net and arrive together.

=======================  ========================  ==========================
Corner                   Registers, min to max     SRAM clock pins
                         (mean)
=======================  ========================  ==========================
slow (1.08 V, 125 C)     2.322 to 2.580 ns         1.799 to 1.880 ns
                         (2.471 ns)
fast (1.32 V, -40 C)     1.023 to 1.199 ns         0.827 to 0.886 ns
                         (1.099 ns)
typical (1.20 V, 25 C)   not measured              not measured
=======================  ========================  ==========================

The port budgets count from the mean arrival at the registers, and the
Liberty views carry the delay from the pin. The chip's tree must therefore
clock the registers that talk to the block about the block's mean insertion
delay later than the block's ``clk`` pin, or else budget the difference: a
chip register clocked at the same time as the pin sees 2.47 ns less setup
time on the block's inputs at the slow corner, and a register clocked at the
block's mean arrival sees the budgets of Port timing.

``rst_n`` can be asserted and released at any time relative to ``clk``,
because the block synchronizes the release in two stages. It must be held
low for at least 4 cycles of a running ``clk``. A reset of the block alone is
allowed while the rest of the chip runs. Its effect on each port and the
first transfer after the release are given in :doc:`interface` (Reset). In
scan test ``test_mode`` bypasses the synchronizer, and ``rst_n`` is then
timed as a scan input.

Port timing
-----------

The port budgets count from the mean clock arrival at the registers of the
block, not from the ``clk`` pin. An input delay is the latest arrival of an
input at its pin after that clock edge, and an output delay is the time that
the receiver takes from the pin up to the next edge. Both minimum delays are
0, so an input must not change before the clock arrival at the registers,
and an output of the block holds until that arrival.

=============  ===========  ============  ======================================
Ports          Input delay  Output delay  Far end
=============  ===========  ============  ======================================
``s_cur_*``    3.1 ns       3.1 ns        scan converter, across the die
``s_prv_*``    2.5 ns       2.5 ns        frame-store DMA, beside the block
``m_out_*``    2.5 ns       2.5 ns        frame-store DMA, beside the block
=============  ===========  ============  ======================================

The constraints drive every input with ``sg13g2_buf_4`` and load every output
with 20 fF, so the drivers of the chip must be no weaker and its loads no
larger. ``scan_en`` and ``test_mode`` are held at 0 in operation and are
constant in the ``func`` mode. The scan ports are timed in the ``shift``
mode, whose SDC holds their budgets. The budgets of the self-test's ports
are given under Memory self-test.

The display path can rely on the latency bound in the specification
(Throughput and latency). The frame-store DMA must follow the rules of the
previous-frame port in :doc:`interface` (Previous frame).

Scan
----

Every flip-flop is a scan flip-flop. They are stitched after placement into
eight chains from ``scan_in[i]`` to ``scan_out[i]``, each 2,133 or 2,134
flip-flops long (17,068 in all, run r49), and each chain shifts its
data out uninverted. Shift runs
at 25 MHz (40 ns) with ``scan_en`` and ``test_mode`` high, and the
constraints of the ``shift`` mode give the tester's pads and the chip's
routing a quarter of the period on each side of the chains (10 ns input and
output delay). ``test_mode`` bypasses the reset synchronizer, so ``rst_n``
then acts on the registers directly and must be held high while the chains
shift. The clock gates take ``scan_en`` as their test enable, so every
flip-flop is clocked during shift. Capture uses the same controls with
``scan_en`` low.

The SRAMs are not in any chain. They are held disabled while ``scan_en`` is
high, and their test ports are held off while ``test_mode`` is high. The
block tests them with its own self-test (see Memory self-test). ``scan_out``
is tied low in the RTL and is driven by the chains only in the handed-over
netlist.

Spare cells
-----------

The block carries spare cells so that a late functional fix can be made in
the metal layers alone. They stand in groups of ten, one cell of each kind
below, and every spare has a tie cell of its own (``sg13g2_tielo``) that
holds all of its inputs low. Their outputs are left open. The flip-flop's
clock and reset are tied low too, so it is held in reset with its output at
0, is not on the clock tree and is in no scan chain.

=========  ===================  ==============================================
Kind       Cell                 Use in a fix
=========  ===================  ==============================================
``nand2``  ``sg13g2_nand2_2``   qualify a condition, an and with ``inv``
``nor2``   ``sg13g2_nor2_2``    combine two conditions, an or with ``inv``
``inv``    ``sg13g2_inv_2``     invert a polarity
``buf``    ``sg13g2_buf_2``     repeat a net that a fix lengthens
``mux2``   ``sg13g2_mux2_1``    select between two sources
``xor2``   ``sg13g2_xor2_1``    flip or compare a bit
``xnor2``  ``sg13g2_xnor2_1``   compare a bit
``a22oi``  ``sg13g2_a22oi_1``   and-or of two terms, as synthesis builds them
``o21ai``  ``sg13g2_o21ai_1``   or-and with one term
``dfrbp``  ``sg13g2_dfrbp_1``   a new state bit with reset, without scan
=========  ===================  ==============================================

The simple gates have twice the smallest drive, because a reused spare
usually drives a wire longer than the one it replaces.

Number and place
~~~~~~~~~~~~~~~~

Three rules set the number of groups, and all work on the placed cells, so
they follow the design if its size changes.

* Coverage. The core is cut into tiles of 200 um, and every tile with rows
  outside the SRAM strips and the macro channels gets one group, in the
  least crowded spot within 80 um of its center.
* Control units. Each window (``g_frame[i].u_window``) and the sequencer
  (``u_sequencer``) get one more group for every 250 of their cells, and at
  least eight. These units hold the frame, border and lane scheduling, so a
  late fix is most likely there. The lanes, the accumulator and the
  normalizer are regular arithmetic and get coverage only. A unit's groups
  are spread by cutting its placed cells in two along the longer side of
  their spread, with the groups shared in proportion, until each part has
  one group, which stands at the part's median.
* Reach. While a point of the rows outside the SRAM strips lies more than
  280 um (Manhattan) from every group's center, one more group goes to the
  least crowded spot within 60 um of the farthest point. A coverage group
  can stand near its tile's edge, which leaves the far corner beyond the
  reach. Every point of the array is then within 300 um of a spare of each
  kind, and ``make spares`` fails beyond that.

The SRAM strips, with their halos and pin zones, hold no spares, because
the line buffers' paths to and from the macros have no slack for a cell
pushed aside. A fix in a line buffer uses the spares at the strip's edge,
up to about 620 um away.

The rules give these groups (run r49):

===================================  ======  =====================
Rule                                 Groups  Spares and ties
===================================  ======  =====================
coverage                                 95  950 and 950
``g_frame[0].u_window`` (6,954)          28  280 and 280
``g_frame[1].u_window`` (5,954)          24  240 and 240
``u_sequencer`` (1,086)                   8  80 and 80
reach                                     2  20 and 20
all                                     157  1,570 and 1,570
===================================  ======  =====================

The groups take 36,177 um2, 0.75% of the core, which brings the routed
utilization from 67.33% to 68.08%, and the farthest point of the array lies
267 um from a spare of its kind (run r49).

The groups are made at the end of the global placement stage, after the
scan chains are stitched (``flow/spares.tcl``). Each group is fixed on legal
sites, so the legalizer places the function's cells around it and no later
repair or tree step can move it. The gates, the tie cells and the tie nets
are ``dont_touch``. The flip-flops are not, because the tree builder stops
on a ``dont_touch`` register, and their fixed place and ``dont_touch`` tie
net keep them as they are instead. ``build/chebec_nlm/reports/spare_groups.txt`` lists every
group with its rule and its lower left corner.

Names
~~~~~

===========================  ==================================================
Object                       Name
===========================  ==================================================
spare cell                   ``spare_<kind>_<n>``, for example ``spare_mux2_45``
its tie cell                 ``spare_tie_<n>``, with the spare's ``<n>``
tie net                      ``spare_tie_<n>_net``
===========================  ==================================================

``<n>`` counts every spare of the block once, so ``get_cells spare_*`` in
the timer or a name match in the database finds them all, and
``spare_<kind>_*`` finds one kind. Every figure of the block counts them
apart from the function's cells: cells, area and utilization
(``make spares``), flip-flops behind clock gates (``make gated``), scan
chains and scan flip-flops (``make scan-sim``, ``make check``).
The routed netlist and the LVS netlist contain them, as the GDS does, and
no view has a pin of them.

Metal-only change
~~~~~~~~~~~~~~~~~

A fix with spares changes the signal wiring alone, Metal1 to Metal5 and the
vias Via1 to Via4. The cells, their contacts and every layer below Metal1
stay as they are, and so does the supply grid. It is made on the routed
database as follows.

1. Pick the nearest free spare of each kind that the fix needs, by name and
   location.
2. Lift ``dont_touch`` from the spare and its tie net, and cut the tie from
   every input that the fix uses: those pins leave ``spare_tie_<n>_net``
   and join the function's nets. Inputs that the fix does not use stay on
   the tie.
3. Move the load from its old driver to the spare's output.
4. For a flip-flop, ``CLK`` joins a leaf net of the register tree near it
   whose buffer drives fewer than eight pins, since the library's fanout
   limit of 8 binds the clock nets too. ``RESET_B`` joins the synchronized
   reset net of the unit, and ``D`` the new logic.
5. Route only the touched nets again and time the block in sign-off. No
   repair that adds, moves or resizes a cell may run, since it would change
   the layers below Metal1.
6. Rename each spare that is put to use after the function it now serves.
   A name is in no mask, and the spare counts and checks then treat the
   cell as the function's.

Memory self-test
----------------

The block tests its twelve macros with a built-in self-test that a chip
test controller starts and reads through three ports on the south edge. The
ports, the sequence and the cycle counts are given in :doc:`interface`
(Memory self-test). A tester runs it in the functional mode at the core
clock, after the block has been reset:

1. Hold ``test_mode`` and ``scan_en`` low, and ``mbist_start`` low for at
   least one cycle after the reset release.
2. Raise ``mbist_start`` and keep it high. The block stops taking beats on
   both input ports from the second cycle on, so the chip's stream sources
   should be idle or stopped. A beat already offered on ``m_out_*`` stays
   offered until the DMA takes it.
3. Wait for ``mbist_done``, which rises 5,129 cycles after the first edge
   that samples ``mbist_start`` high (32.1 us at 160 MHz). A controller that
   counts cycles instead waits at least 5,130.
4. Read ``mbist_fail[11:0]``. A set bit names a faulty macro:
   ``mbist_fail[6 f + m]`` is macro ``m`` of frame ``f``'s line buffer (0
   current frame, north strip; 1 previous frame, south strip).
5. Lower ``mbist_start``. The block returns to operation within two cycles,
   or once the held output beat is taken, and waits for a start of frame.
   The configuration sent before the run stays in force. The fail bits hold
   until the next run or reset.

The result is defined only for a run with ``test_mode`` and ``scan_en`` low
throughout. A reset during a run ends it. Each pin is registered beside the
pin, and the pins take 3.1 ns of the period in the ``func`` mode and 10 ns
in ``shift``, as the current-frame port and the scan ports do.

Frame-store DMA
---------------

The DMA that serves the previous-frame port must offer no previous frame for
a spatial-only frame: ``s_prv_tready`` stays low through such a frame while
no temporal frame is queued, and a
frame offered then is taken by the next temporal frame as its own previous
frame. The full rules are in :doc:`interface` (Previous frame).

Power
-----

Three figures are handed over, from the project's own check (``make power``)
on the routed netlist (run r49): standard cells only, clock tree included,
SRAM macros and spare cells left out, typical corner (1.20 V, 25 C),
parasitics of the typical RC corner, and activity from the simulator's gate-level run of
each bench test from a defined start (64x48 frames at 160 MHz).

=========================  ==========  ==============
Run                        Power       Share of full
=========================  ==========  ==============
workload (temporal)        143.31 mW        100%
idle, clock running        7.11 mW          5.0%
spatial-only               78.26 mW         54.6%
=========================  ==========  ==============

The workload run puts 9.49 mW into the twelve SRAM macros, from their
Liberty. On the layout of release 1.1 the idle and spatial-only runs put
0.99 mW and 5.24 mW into them (run r30). The sign-off command's own figure
for the workload, 179.98 mW (run r50), counts the macros too and takes its
activity from its own run of the bench. Its timer prices each clock toggle of a flip-flop with the Liberty's unconditional
table on top of the conditional ones, which the project's check and the
kit's tables do not, and that is most of the difference (record r21).
Neither figure includes glitch power.

A self-test run takes 103.97 mW, 76.84 mW of it in the macros and the
remaining 27.13 mW in the standard cells, from the sign-off command's power
check with the bench's self-test run as the workload (``make
power-selftest``, run r51).
