r45: earlier releases built from their release commits
======================================================

Each earlier release was built from its release commit in a git work tree
of its own under ``build/releases``, by the make of that commit, and its
final DEFs were compared with those of its release run. The command ran at
commit 8d99ded, the four trees side by side at three threads each::

   make -j 4 release-layouts THREADS=3

It exited 0. The trees shared the machine with ``make final`` of r46 from
its start on.

.. code-block:: none

   release 1.1: make final at b3efa82, exit 0, 10 min
   release 1.1: build/chebec_nlm/final/chebec_nlm.def sha256 62d2acff66d3da6da0f06924b9cd04da1a75ac8e5585440ff5aba66a4bab2ced as released
   release 1.2: make eco-final at 76574e6, exit 0, 10 min
   release 1.2: build/chebec_nlm_frame_tlast/final/chebec_nlm.def sha256 543ea48acd5a44900f8c426bf62b5242fad4208b77c676bc12c245eb874196ca as released
   release 2.0: make bist-final at d29daea, exit 0, 13 min
   release 2.0: build/chebec_nlm_bist/final/chebec_nlm.def sha256 dd81f7bf91fcd24e8cd0788e127268f910c84695bc78fee4b0f4d96bcfc0d286 as released
   release 1.3: make eco-final grade-final at f5d3b0c, exit 0, 22 min
   release 1.3: build/chebec_nlm_frame_tlast/final/chebec_nlm.def sha256 543ea48acd5a44900f8c426bf62b5242fad4208b77c676bc12c245eb874196ca as released
   release 1.3: build/chebec_nlm_180/final/chebec_nlm.def sha256 bd70a320d775e62bafacac072cf27df41b4c7bb53102aa580345400ed8b2c44b as released

Release 2.0's whole hash had been recorded nowhere before: r41 gave only
its first eight digits. The hash above is that of the final DEF of r41's
build and of r40's, and it is now in ``releases.mk``. Until this run the
comparison of released layouts rebuilt 1.1, 1.2 and the grade from main's
scripts of the time, not from their own commits, and did not build 2.0.

The work trees take 3.1 GB (1.1), 3.7 GB (1.2, with 1.1's routed
database), 6.9 GB (1.3) and 3.3 GB (2.0).

The comparison was seen to fail: on 1.1's tree with a wrong hash
(``released 0123456789abcdef``, exit 1), and on 1.1's tree given 1.2's
commit (``build/releases/1.1 is not a clean work tree of 76574e6...``,
exit 1).

Not run: release 1.0, whose commit predates the flow's content sums, and
the sign-off of any earlier release.
