# repair settings of the router's resizer, sourced by flow/load.tcl and flow/load_corners.tcl
# The default price of area stopped setup repair 0.14 ns short of its margin, and the core has room.
set_opt_config -area_per_period 20 -effort high
