# self-test pins
# The self-test's pins follow the frozen south group on its layer and at its pitch, one pitch east of scan_out[7]
# (495.84 um). The last of them stands 2.4 um west of the south strip.
set south_extra_pins {
  mbist_start mbist_done
  mbist_fail[0] mbist_fail[1] mbist_fail[2] mbist_fail[3] mbist_fail[4] mbist_fail[5]
  mbist_fail[6] mbist_fail[7] mbist_fail[8] mbist_fail[9] mbist_fail[10] mbist_fail[11]
}
set south_extra_start 505.92

# registers fixed before global placement
# The self-test's pin registers stand beside their pins, because the test controller takes 3.1 ns of the period, and
# each macro's check registers beside its capture bank, whose word they compare. The pins lie under the south lane
# region, which takes no other cells, and nothing holds the placer to put a check beside its own bank. The port
# patterns are those of Tcl's string match.
set pin_register_ports {mbist_*}
set bank_units {u_check.}

# self-test stages at the channel mouths
# Each strip's self-test stage drives its six macros with 14 nets and stands at the mouth of the strip's channel, in
# the zone along the inner row's pins. Inside the channel its inputs and its nets to the inner row both crossed the
# mouth, and global routing overflowed 108 tracks in all against 73 from the zone (record r40).
set mouth_units {u_mbist_strip. zone}

# SRAM clock branch
# Each macro's test port is clocked by A_BIST_CLK, which the RTL ties to the net of A_CLK. It joins A_CLK on the
# macro's branch, because on the register tree it would arrive 0.66 ns after A_CLK.
set sram_clock_companions {A_BIST_CLK}

# path classes of the self-test
set extra_path_classes {
  self_test_start -from {mbist_start}
  self_test_results -to {mbist_done mbist_fail*}
  self_test_controller -to {u_mbist.*/D}
  self_test_stages -to {*u_mbist_strip.*/D}
  macro_test_port -to {*u_macro/A_BIST_*}
  test_port_enable -to {*u_macro/A_BIST_EN}
  self_test_checks -to {*u_sram.u_check.*/D}
  function_hold -from {u_flush_reset.*/CLK}
}

# setup repair
# Setup repair may rebuild logic cones. With the cones kept, the accumulator's sums over the lanes came out at
# +0.197 ns, 45 stages deep against 41 in 1.1's netlist, below 1.2's +0.317; rebuilt, the block closed at +0.423 ns
# with 0.7% less cell area (record r40).
set setup_repair_logic {}
