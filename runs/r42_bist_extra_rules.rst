r42: the kit's extra DRC rules on release 2.0's layout
======================================================

A release run leaves the kit's extra DRC rules out for a block of over
10,000 cells, so 2.0's final layout was checked against the whole deck on
its own, alone on the machine, on the build of the release run r41 (a clean
checkout of d29daea; final DEF sha256 ``dd81f7bf...``, the layout of r40;
GDS sha256 ``84afe66e...``)::

   signoff run signoff/chebec_nlm_bist.toml --only drc -v -j 5 --out build/signoff/bist_drc_extra

It took 111 min 49 s (the ``drc`` check 6,705 s), with a peak of 8.8 GB in
one process. The deck ran in nine parts, each with no marker (times from
each part's log):

=========  ============  =======
Part       Time (s)      Markers
=========  ============  =======
front      628           0
back       622           0
wells      568           0
extra 0    6,403         0
extra 1    926           0
extra 2    1,369         0
extra 3    1,510         0
extra 4    4,738         0
extra 5    674           0
=========  ============  =======

.. code-block:: none

   PASS  drc          3 of 3 items passed, 6705 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../signoff/bist_drc_extra/drc
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0
   SIGNOFF PARTIAL chebec_nlm_bist (not signed off): 1 passed; not run: lock, design, ...

862 rules ran, against 590 in the release run r41, the same count as on 1.1
(r29) and on the grade (r39). The run took six minutes longer than the
grade's (r39, 105 min 32 s), mostly in the parts ``extra 0`` and
``extra 4``. The verdict is PARTIAL because only ``drc`` ran; the sign-off
of 2.0 is r41's. Density was not checked, as in every run.
