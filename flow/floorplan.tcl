# ----------------------------------------------------------------------------
# floorplan.tcl  Die, core, rows and tracks from the synthesized area
# ----------------------------------------------------------------------------

source flow/load.tcl

# Measured area of the netlist
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core of the target utilization and aspect, on whole sites and rows, unless
# the outline is frozen in the settings
if {[llength $fp_core_size] == 2} {
    lassign $fp_core_size core_width core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $fp_utilization}]
    set core_width  [expr {sqrt($core_area * $fp_aspect)}]
    set core_height [expr {$core_area / $core_width}]
    set core_width  [expr {ceil($core_width / $fp_site_width) * $fp_site_width}]
    set core_height [expr {ceil($core_height / $fp_row_height) * $fp_row_height}]
}
set die_width   [expr {$core_width + 2 * $fp_margin_x}]
set die_height  [expr {$core_height + 2 * $fp_margin_y}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.4f" \
    $cell_area $macro_area $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $fp_margin_x $fp_margin_y [expr {$fp_margin_x + $core_width}] [expr {$fp_margin_y + $core_height}]] \
    -site $fp_site

# Tracks on the cells' grid
foreach layer $fp_signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $fp_track_pitch_x -y_offset 0 -y_pitch $fp_track_pitch_y
}

# Supply stripes only, no signals
make_tracks $fp_supply_layer

flow_save 2_1_floorplan
