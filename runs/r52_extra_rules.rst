r52: the kit's extra DRC rules on the layout of release 2.1
===========================================================

A release run leaves the kit's extra DRC rules out for a block of over
10,000 cells, so the layout of r49 (64b2487, final DEF ``a30c65c5...``, the
layout that the release run r51 rebuilt byte for byte) was checked against
the whole deck in the development tree::

   signoff run signoff/chebec_nlm.toml --only drc -v -j 3 --out build/signoff/drc_extra

It took 173 minutes (the ``drc`` check 10,381 s), beside the ``--record``
run r50, a CI run and the two release runs of r51. A first start on
ef29674's layout was stopped when that layout was replaced. The deck ran in
nine parts, each with no marker (times from each part's log):

=========  ============  =======
Part       Time (s)      Markers
=========  ============  =======
front      939           0
back       934           0
wells      962           0
extra 0    9,348         0
extra 1    1,474         0
extra 2    2,287         0
extra 3    2,074         0
extra 4    8,487         0
extra 5    1,149         0
=========  ============  =======

.. code-block:: none

   PASS  drc          3 of 3 items passed, 10381 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../signoff/drc_extra/drc
   figures: drc_violations=0
   SIGNOFF PARTIAL chebec_nlm (not signed off): 1 passed; not run: lock, design, ...

The SRAMs are black boxes to the deck, and density was not checked. The
first release run of r51 was ended for lack of memory beside this run, and
from then on this run's processes were marked to be ended first if memory
ran out again. It was not.
