# ----------------------------------------------------------------------------
# macros_compact.tcl  SRAM pairs of the compact outline
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# SRAMs by query
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_cell} {
        dict set srams [$inst getName] $inst
    }
}
if {[dict size $srams] != 6} {
    error "macros: expected 6 instances of $macro_cell, found [dict size $srams]"
}
set master [[dict get $srams u_ibuf0.u_macro] getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# Pair pitch over the channel. The lower macro of each pair is mirrored (MX)
# to turn its pins up into the channel.
set pair_step [expr {[snap_up [expr {$core_y0 + $sram_height + $macro_channel}] $core_y0 $fp_row_height] - $core_y0}]
set west_x    $core_x0
set east_x    [snap_down [expr {$core_x1 - $sram_width}] $core_x0 $fp_site_width]

proc pair_places {pair x y} {
    global pair_step
    list ${pair}0 $x $y MX ${pair}1 $x [expr {$y + $pair_step}] R0
}

# Stream pairs in the south corners, beside their pins
set placements [concat [pair_places u_ibuf $west_x $core_y0] [pair_places u_obuf $east_x $core_y0]]

# Scratchpad pair at the north edge
set spad_y [expr {[snap_down [expr {$core_y1 - $sram_height}] $core_y0 $fp_row_height] - $pair_step}]
switch $macro_spad_place {
    centre {
        set centre_x [snap_down [expr {($core_x0 + $core_x1 - $sram_width) / 2}] $core_x0 $fp_site_width]
        lappend placements {*}[pair_places u_spad $centre_x $spad_y]
    }
    north_east {
        lappend placements {*}[pair_places u_spad $east_x $spad_y]
    }
    side {
        # Banks side by side, each with its pins facing down into the core
        set top_y   [expr {$spad_y + $pair_step}]
        set middle  [expr {($core_x0 + $core_x1) / 2}]
        set west_x0 [snap_down [expr {$middle - $macro_side_gap / 2 - $sram_width}] $core_x0 $fp_site_width]
        set east_x0 [snap_up [expr {$middle + $macro_side_gap / 2}] $core_x0 $fp_site_width]
        lappend placements u_spad0 $west_x0 $top_y R0 u_spad1 $east_x0 $top_y R0
    }
    default {
        error "macros: unknown macro_spad_place $macro_spad_place"
    }
}

foreach {name x y orient} $placements {
    set inst_name $name.u_macro
    if {![dict exists $srams $inst_name]} {
        error "macros: $inst_name not found"
    }
    place_macro -macro_name $inst_name -location [list $x $y] -orientation $orient -exact
    [dict get $srams $inst_name] setPlacementStatus FIRM
    puts [format "macros: %-16s %8.2f %8.2f %s" $inst_name $x $y $orient]
}

# Halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

check_macros
flow_save 2_2_macros
