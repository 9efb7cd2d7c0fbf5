# ----------------------------------------------------------------------------
# global_route.tcl  Global route, antenna diodes and repair on its wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

# Guards beside each signal pin on its own layer, as deep as the pin and one
# spacing away from it, keep other nets out of the clearance that the
# abstract opens around the pin. They stay until the final stage.
if {$route_pin_guard > 0} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set guard [expr {round($route_pin_guard * $dbu)}]
    set die   [$block getDieArea]
    set guards 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set gap [$layer getSpacing]
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                if {$x0 == [$die xMin] || $x1 == [$die xMax]} {
                    odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $guard}] $x1 [expr {$y0 - $gap}]
                    odb::dbObstruction_create $block $layer $x0 [expr {$y1 + $gap}] $x1 [expr {$y1 + $guard}]
                } else {
                    odb::dbObstruction_create $block $layer [expr {$x0 - $guard}] $y0 [expr {$x0 - $gap}] $y1
                    odb::dbObstruction_create $block $layer [expr {$x1 + $gap}] $y0 [expr {$x1 + $guard}] $y1
                }
                incr guards 2
            }
        }
    }
    puts "global_route: $guards pin guards of $route_pin_guard um"
}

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
if {$port_buffers_late} {
    source flow/port_buffers.tcl
    buffer_ports_again global_route
}
detailed_placement -max_displacement $dpl_max_displace
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_sram_hold 5_1_grt
flow_save 5_1_grt
