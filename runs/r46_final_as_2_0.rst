r46: release 2.0's layout built by main's one design
====================================================

Main's tree at commit b29e080, with 2.0's RTL, constraints and settings in
their places, was built from an empty build folder to its final views::

   make final THREADS=4

It took 11 minutes beside the four trees of r45 and exited 0. The final
DEF is release 2.0's byte for byte, and so are the synthesized netlist and
the final netlist:

.. code-block:: none

   $ make layout-as-2.0
   build/chebec_nlm/final/chebec_nlm.def: sha256 dd81f7bf91fcd24e8cd0788e127268f910c84695bc78fee4b0f4d96bcfc0d286, release 2.0's

   cells 125461
   registers 17068
   func slow setup worst 0.423 ns
   func fast hold worst 0.103 ns
   corner registers       min      mean       max      skew  sram_min  sram_max      lead
   slow       17068     2.242     2.437     2.546     0.304     1.673     1.927     0.510
   fast       17068     0.959     1.062     1.139     0.180     0.754     0.879     0.182

The GDS and the SPEF files differ from r45's tree of 2.0 only in the dates
that their headers carry. Moving the RTL from a patched copy in the build
folder to ``rtl/``, the constraints from ``constraints/bist`` to
``constraints/``, merging ``flow/bist.tcl`` into ``flow/settings.tcl`` and
removing the grade's two stages (select copies and capture skew, which 2.0's
settings left off) changed nothing in the layout, so no difference had to
be explained.

``make layout-as-2.0`` was seen to fail with a wrong hash (``release 2.0's
is 0123456789abcdef``, exit 2).
