r32: first release run of 1.2, failed on memory and stopped
============================================================

A clean checkout of 8c8bbc8 ran the whole sign-off with the release bars::

   make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release -v"

A minute later a second job was started beside it on the build of r31: the
sign-off command's ``drc`` check alone on the change's configuration
(``--only drc -j 2``), which outside a release runs the kit's extra rules
(2 h 29 min on 1.1 in r29). That broke the rule that a whole sign-off runs
alone on the machine.

What failed
-----------

1.1's sign-off ended::

   ERROR rtl          0 of 1 items passed, 473 s
         error run: read_slang: yosys exited with -9: no output
   SIGNOFF FAIL chebec_nlm (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults

The kernel's log gives the cause::

   Out of memory: Killed process 8314 (yosys.bin) total-vm:10818468kB, anon-rss:10355976kB

The extra rules' KLayout process held 9.9 GB at the time, beside the five
jobs of the release run. Every other check of 1.1 passed, among them drc
(3 of 3, without the extra rules, 1,598 s), lvs, gatesim, mutants and record
(17 of 17), and the final DEF was again the file of r27, r29 and r30 (sha256
``62d2acff...``).

The change's part had then passed ``eco-equiv`` (both proofs exit 0),
``eco-checks`` (views 33 of 33, spares, power and the rest), ``eco-paths``
and ``eco-bench-cross`` (6 runs as expected), and its sign-off had passed
lock, design, bench and size, when the run was stopped.

What followed
-------------

Both jobs were stopped after about an hour, the DRC job with no result. The
whole run was started again alone, on a clean checkout of 76574e6, which
differs from 8c8bbc8 only in ``tools/README.rst`` (record r33). The extra
rules on the 1.2 layout were not run; they ran on the 1.1 layout in r29, and
the change adds seven routed nets on Metal2 to Metal5 to it.
