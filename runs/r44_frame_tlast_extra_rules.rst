r44: the kit's extra DRC rules on release 1.2's layout
======================================================

Release 1.2's final layout (1.1's with the ``frame_tlast`` change: two
spare cells and seven nets) had not been checked against the kit's extra
DRC rules, which a release run leaves out. It was checked on the build of
the release run r41 (a clean checkout of d29daea; final DEF sha256
``543ea48a...``, as released; GDS sha256 ``6412f56a...``)::

   signoff run signoff/chebec_nlm_frame_tlast.toml --only drc -v -j 3 --out build/signoff/frame_tlast_drc_extra

This run was not alone: it started with the release run r43 and shared the
machine with it for its whole length, at three parts at a time instead of
five to leave memory to r43. Used memory, sampled every 15 to 30 seconds
from 30 minutes in, peaked at 47,541 of 48,327 MiB; this run's processes
were set to go first if memory ran out, and nothing was killed.
It took 117 min 3 s (the ``drc`` check 7,018 s). The deck ran in nine
parts, each with no marker (times from each part's log):

=========  ============  =======
Part       Time (s)      Markers
=========  ============  =======
front      623           0
back       608           0
wells      563           0
extra 0    6,688         0
extra 1    1,003         0
extra 2    1,454         0
extra 3    1,524         0
extra 4    5,118         0
extra 5    712           0
=========  ============  =======

.. code-block:: none

   PASS  drc          3 of 3 items passed, 7018 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../signoff/frame_tlast_drc_extra/drc
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0
   SIGNOFF PARTIAL chebec_nlm_frame_tlast (not signed off): 1 passed; not run: lock, design, ...

862 rules ran, as on 1.1 (r29), the grade (r39) and 2.0 (r42). With this
run every released layout has been checked against the kit's whole deck
once. The verdict is PARTIAL because only ``drc`` ran; the sign-off of 1.2
is r33's, and r43's. Density was not checked, as in every run.
