source flow/load.tcl

# global route estimate
set_global_routing_layer_adjustment Metal2-Metal5 $layer_adjustment
global_route -guide_file $::env(GUIDE) -congestion_report_file $::env(REPORTS)/congestion.rpt -allow_congestion -verbose

source flow/channel_mouths.tcl
channel_mouths $::env(GUIDE) $::env(REPORTS)/congestion.rpt $::env(REPORTS)/channel_mouths.txt
