# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/checks.tcl

check_macros
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_constraints

if {$reset_tree_min_sinks > 0} {
    source flow/reset_tree.tcl
    reset_tree_hold
}
global_placement -timing_driven -density $gpl_density -random_seed $gpl_seed

estimate_parasitics -placement
report_stage_timing 3_1_gpl

write_verilog $flow_results/3_1_gpl.v
flow_save 3_1_gpl
