Chebec-NLM integration
======================

``chebec_nlm`` is a hard macro on IHP SG13G2. It is placed beside the
frame-store DMA with its stream pins on the west edge, where the stream
interconnect of the chip runs, and it needs one supply, one clock, one reset
and the scan controls. Its ports and their behaviour are given in
:doc:`interface`. Sizes, timing, power and the sign-off status of the current
layout are listed in the README with the targets beside them, and no
measured figure is repeated here.

Views
-----

The Makefile of the repository builds every view from a clean checkout.

===========  ====================================================================
View         Content
===========  ====================================================================
GDS          full layout, merged with the standard cells and SRAM macros of the kit
LEF          abstract with the outline, the pins and their layers, and the
             obstructions
Liberty      timing model of the block at each corner, slow (1.08 V, 125 C) and
             fast (1.32 V, -40 C)
Netlist      Verilog of the routed block, with the scan chains stitched
SPEF         parasitics extracted from the routed layout
SDC          constraints of each mode, ``func`` and ``shift``
Pin order    the order of the west pins, ``flow/west_pins.txt``
===========  ====================================================================

The kit characterizes the SRAM for the fast corner at -55 C rather than
-40 C.

Outline and pins
----------------

The outline is a rectangle 1.3 times as tall as it is wide, with its long
sides facing west and east, and its area is within 5 mm2 (see the README for
its size). The stream pins are on the west edge on Metal3, from north to
south in the order current frame in, filtered frame out, previous frame in.
Within each group they follow the order of the frame-store DMA, which is
frozen with the RTL. ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out`` are on the south edge on Metal2 or Metal4, west
of the south SRAM strip. The LEF gives the layer and position of every pin.

The block routes its signals on Metal1 to Metal5 and its power grid on Metal5
and TopMetal1. TopMetal2 is reserved for the chip, and the block draws nothing
on it.

Supply
------

The block has one supply net (``VDD``) and one ground net (``VSS``), and the
array supply of the SRAMs is tied to ``VDD`` inside the block. The supply
pins are the TopMetal1 straps of its power grid, which the chip can reach
from TopMetal2 above them. The static IR drop of the block is at most 3% on
each rail, counted from those pins. The drop in the grid of the chip up to the
pins adds to it and has to be budgeted at the chip level.

Clock and reset
---------------

``clk`` is the only clock. It runs at 160 MHz (6.25 ns) in operation and at
25 MHz (40 ns) for scan shift, and the SDC names it ``clk`` in both modes.
Every unit of the block has its own clock gate, so the clock can keep running
while no frame is sent. The block was timed with a setup uncertainty of
190 ps and a hold uncertainty of 50 ps, which must cover the jitter of the
clock that the chip delivers to the pin.

``rst_n`` can be asserted and released at any time relative to ``clk``,
because the block synchronizes the release in two stages. It must be held
low for at least 4 cycles of a running ``clk``. A reset of the block alone is
allowed while the rest of the chip runs. Its effect on each port and the
first transfer after the release are given in :doc:`interface` (Reset).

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
mode, whose SDC holds their budgets.

The display path can rely on the latency bound in the specification
(Throughput and latency). The frame-store DMA must follow the rules of the
previous-frame port in :doc:`interface` (Previous frame).

Scan
----

Every flip-flop is a scan flip-flop. They are stitched after placement into
eight chains of nearly equal length, from ``scan_in[i]`` to ``scan_out[i]``
(see the README for the chain lengths). Shift runs at 25 MHz with
``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the reset
synchronizer, so ``rst_n`` then acts on the registers directly and must be
held high while the chains shift. The clock gates take ``scan_en`` as their
test enable, so every flip-flop is clocked during shift.

The SRAMs are not in any chain. They are held disabled while ``scan_en`` is
high, and their BIST inputs are tied inactive, so the block gives no test
access to the memories. ``scan_out`` is tied low in the RTL and is driven by
the chains only in the handed-over netlist.
