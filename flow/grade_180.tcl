# settings of the 180 MHz grade, sourced after flow/settings.tcl
# The grade is timed against constraints/grade_180/func.sdc (5.555 ns); the rest of the flow's settings hold
# unless set again below, each with its reason.

# SRAM clock lead
# At 5.555 ns the read path needs the macros' clock about 0.72 ns ahead of its capture bank at the slow corner: on
# the 1.1 layout timed at the grade's clock (record r34) the read missed by 0.059 ns at a lead of 0.658, and on the
# grade's trial (r35) by 0.296 at 0.421. The branch aims at 0.85 ns, and the 2.2 mm chain from the clock pin to the
# north strip gave 0.68 (r36). The write side had 0.87 ns left there, so the lead may grow further.
set sram_clock_lead 0.6
set sram_clock_aim 0.85

# capture banks on a later clock
# Where the read still misses, the macro's capture bank takes up to three buffers after its clock gate. In r36 the
# north strip's reads missed by 0.03 to 0.14 ns and the paths out of their banks had 1.10 to 1.56 ns, so the next
# stage pays; capture_next_floor keeps 0.5 ns there. The aim allows for the 0.12 ns by which the tree's
# estimates read the north reads better than extraction did in r36.
set capture_clock_aim 0.2
set capture_clock_stages 3
set capture_next_floor 0.5
set capture_clock_buffer sg13g2_buf_8

# review finding T4 at its cause: the windows' copies of the issued cycle are placed at their loads
set select_copies_at_loads 1

# Setup repair may rebuild logic cones: the accumulator's sums missed by 0.152 ns in r35 with the cells at the
# drive that sizing found, and sizing alone took nothing back.
set setup_repair_logic {}
