# ----------------------------------------------------------------------------
# final.tcl  Fill, final checks and the hand-off database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

# Plain fill only, because the decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

# Pin guards of the routing stages
if {$route_pin_guard > 0} {
    set removed 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
    puts "final: $removed pin guards removed"
}

# Database and DEF before any extraction
write_verilog $flow_results/final.v
write_db  $flow_results/final.odb
write_def $flow_results/final.def
flow_save 6_1_final
