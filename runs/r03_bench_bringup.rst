r03 Bench bring-up on the full RTL
==================================

The first run of the top-level bench on the complete RTL failed 10 of its 11
runs on pixel values, while the framing, handshake, reset, throughput
(4.999 cycles a pixel) and latency (38 cycles) checks passed.

.. code-block:: none

   BENCH FAIL test=sizes cycle=167: frame 0 (8x4 scale 60 temporal) pixel row 2 column 3: expected 180, got 179
   BENCH FAIL test=workload cycle=14394: frame 0 (64x48 scale 24 temporal) pixel row 1 column 1: expected 130, got 131

In 64x48 frames rows 0, 6, 12 and so on were right. A monitor of the lane
operands in a scratch bench showed that, from output row 1 on, the lanes with
the largest column offsets read a column two places too far left: pixel
(1, 1) got column 2 where column 4 belongs.

Cause. The early window's lookahead read pointer counts columns modulo six in
three bits. A row start advances it by four, so from column 5 the sum reached
9, wrapped to 1 in three bits and missed the modulo step.

Fix. The sum is formed in four bits (commit 90952a2). All eleven runs then
passed on Verilator, and ``signoff run --only lock,design,bench`` passed with
bench_cycles_per_pixel 4.999 and bench_latency_cycles 37.
