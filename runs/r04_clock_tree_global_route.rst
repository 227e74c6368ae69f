r04 First clock tree and global route
=====================================

The first run past placement built the clock tree and routed globally, and
stopped there because global route overflowed. It ran on the RTL with the
reciprocal table moved behind a register in the line buffer, before that
change was committed (124,861 cells, 16,620 flip-flops after synthesis).

Clock tree. The 21 unit clock gates sit beside the root in the west band next
to the south clock pin, and clusters are capped at eight sinks, the kit's
fanout limit. The tree took 9,710 buffers for about 2,100 gates and 16,620
flip-flops, with an insertion delay of 2.73 to 3.16 ns and 428 ps of skew by
the tree builder's own count. The SRAM clock pins were moved to earlier,
ungated nets of the tree within 400 um, which worked for 9 of the 12 macros;
three macros of the south strip found no such net. Measured at global route
(placement parasitics), the macros are clocked 0.31 ns after the mean
register arrival instead of 0.3 ns before it, and the clock report exits 1 on
that.

Global route used layer adjustments of 0.65 on Metal1 and Metal2, 0.5 on
Metal3 and 0.15 above, with 3,180 antenna diodes placed beforehand beside the
SRAM pins and the gates that they drive.

=====================  ========  ========  =========  ==========  ==========  ===============
Stage                  Slow WNS  Slow TNS  Slow hold  Fast setup  Fast hold   Overflow
=====================  ========  ========  =========  ==========  ==========  ===============
tree, before repair    -0.591    -20.56    -0.194     +1.925      -0.265
tree, after repair     -0.155    -13.07    +0.195     +1.926      +0.078
route, before repair   -0.460    -30.38    -0.029     +1.976      -0.127
route, after repair    -0.281    -27.54    +0.084     +1.969      +0.032      1,973 on 634 edges
=====================  ========  ========  =========  ==========  ==========  ===============

Figures are in ns, at global route on estimated parasitics. Utilization rose
from 65.7% to 68% with the tree and repair buffers.

Diagnosis. Of the overflow, 1,310 tracks are on Metal2. 383 overflowing edges
lie over the macro strips and at the channel mouths, 80 in the 5 um gap between
the two macro columns and 80 in the lane regions; the worst gcell, at
(1310, 2102) um, is at 154%. The diodes crowd the pin edges of the macros,
and the 5 um gap between macro columns has almost no vertical capacity. The
SRAM read path is the worst setup path.

Next. Global route without diodes placed up front, antenna repair after it, a
wider gap or abutted macro columns, and an early clock branch built on purpose
for the macros. Detailed route, GDS and router DRC were not run.
