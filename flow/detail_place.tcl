# ----------------------------------------------------------------------------
# detail_place.tcl  Legal placement and its checks
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/checks.tcl

detailed_placement -max_displacement $dpl_max_displace
check_placement -verbose

check_macros
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage_timing 3_4_place
report_design_area

write_verilog $flow_results/3_4_place.v
flow_save 3_4_place
