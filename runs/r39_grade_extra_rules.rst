r39: the kit's extra DRC rules on the grade's layout
====================================================

A release run leaves the kit's extra DRC rules out for a block of over
10,000 cells, so the grade's final layout was checked against the whole
deck on its own, alone on the machine, right after the release run r38 and
on its build (final DEF sha256 ``bd70a320...``, the layout of r37)::

   signoff run signoff/chebec_nlm_180.toml --only drc -v -j 5 --out build/signoff/180_drc_extra

It took 105 min 32 s. The deck ran in nine parts, each with no marker:

=========  ============  =======
Part       Time (s)      Markers
=========  ============  =======
front      584           0
back       559           0
wells      518           0
extra 0    6,028         0
extra 1    842           0
extra 2    1,379         0
extra 3    1,292         0
extra 4    4,339         0
extra 5    675           0
=========  ============  =======

.. code-block:: none

   PASS  drc          3 of 3 items passed, 6328 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../signoff/180_drc_extra/drc
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

862 rules ran, against 590 in the release run, the same count as on 1.1 in
r29. The 1.2 layout was not checked against the extra rules: one such run
took the time that was left after the release run.
