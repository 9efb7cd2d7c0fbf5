# ----------------------------------------------------------------------------
# global_route.tcl  Global route, antenna diodes and repair on its wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

# Metal2 and Metal3 carry most pin access under the rails, so they keep more
# room in hand than the upper layers.
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $flow_results/reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_first

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

# Repair on the global wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $dpl_max_displace
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_sram_hold 5_1_grt
flow_save 5_1_grt
