# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed route of the signal and clock nets
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

detailed_route \
    -output_drc $flow_results/reports/5_2_route_drc.rpt \
    -bottom_routing_layer [lindex $fp_signal_layers 0] \
    -top_routing_layer [lindex $fp_signal_layers end] \
    -verbose 1
check_antennas

flow_save 5_2_route
