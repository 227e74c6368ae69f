r01 First synthesis and placement at full size
==============================================

The first synthesis of the whole design, with ten lanes, registers kept and
clock gates inferred from every enable, gave 130,654 cells including the
twelve macros, 18,629 flip-flops and 3,689 clock gates. The lanes held 8,500
flip-flops, the two windows 6,368 and the rest 3,761. The RTL was the first
complete version, before the window fix of r03, and was not committed in that
form.

The outline did not fit. At 62% utilization the standard cells after scan
replacement (2,320,471 um2) and the macros (850,199 um2) need a core of
5,113,983 um2, and the die came out 2002.56 x 2604.42 um, 5.216 mm2, over the
5 mm2 of the specification by 4.3%.

Placement itself closed. The capture flip-flops had to be fixed beside the
SRAM pins before global placement (left free, the read path was at -1.1 ns),
and repair buffers had to join the region of the cells that they drive, since
legalizing them outside it cost 1.5 to 2.3 ns.

========================  =========
Path class                Slack (ns)
========================  =========
SRAM read                 +0.079
into the SRAMs            +1.46
``m_out_tready``          +1.22
lane stages               +0.146
reference-patch fan-out   +2.70
input ports               +2.41
output ports              +1.18
========================  =========

The congestion estimate showed 36 overflowing gcell edges over the die, and
the channel mouths at 58% (south) and 62% (north) of their Metal3 and Metal5
tracks, so the channels stayed at 60 um.

Cause and fix. Two items were paid twice: each lane registered its candidate
patch, code and reference patch at its input although the window had just
registered the same values (about 2,000 flip-flops), and about 1,300
inferred clock gates served fewer than eight flip-flops each while a gate
costs as much as five. Both were removed for r02.
