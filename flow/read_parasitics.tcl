# extracted parasitics of the routed block at the slow and fast corners
foreach {corner rc_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(SPEF_DIR)/$top.$rc_corner.spef
}
