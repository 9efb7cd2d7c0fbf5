# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of rails, Metal5 and TopMetal1 stripes
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/checks.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid of rails and TopMetal1 stripes, which are the block's supply pins.
# Each rail reaches every stripe that crosses it by a stacked via.
define_pdn_grid -name core -voltage_domains CORE -pins $fp_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_tm1_width -pitch $pdn_tm1_pitch \
    -offset $pdn_tm1_offset -spacing [expr {$pdn_tm1_pitch / 2 - $pdn_tm1_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 stripes across each SRAM, over its upright Metal4 supply pins.
# Metal5 stripes over the rows would cut the rails' via stacks, so they stay
# within the macros.
define_pdn_grid -name sram -macro -cells $macro_cell -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_m5_width -pitch $pdn_m5_pitch \
    -offset $pdn_m5_offset -spacing [expr {$pdn_m5_pitch / 2 - $pdn_m5_width}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

flow_save 2_5_pdn
