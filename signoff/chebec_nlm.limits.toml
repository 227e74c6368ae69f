# Chebec-NLM, the specification's limits for the block chebec_nlm: ten lanes and twelve macros at 160 MHz, with the
# memory built-in self-test of release 2.0
kind = "block"
kit = "ihp-sg13g2"

# planned size: about 100,000 cells, held at twice that as a ceiling
cells = 200000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 160 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

# scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# current frame in, from the scan converter across the die
[[timing.port]]
name = "s_cur_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# previous filtered frame in, from the adjacent frame-store DMA
[[timing.port]]
name = "s_prv_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# filtered frame out, to the adjacent frame-store DMA
[[timing.port]]
name = "m_out_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# memory self-test controls and results, from the chip's test controller, which may sit across the die
[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# the self-test is idle in scan shift; its pins take the scan ports' budget there
[[timing.port]]
name = "mbist_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# sustained throughput, one pixel per five cycles
[[goal]]
figure = "bench_cycles_per_pixel"
max = 5.0

# input beat to output beat, lanes free, no back-pressure
[[goal]]
figure = "bench_latency_cycles"
max = 46

# the outline, fixed at RTL freeze: 1942.56 x 2528.82 um, 1.3:1, 62% starting utilization, within 5 mm2
[[goal]]
figure = "die_area_um2"
max = 4912400
