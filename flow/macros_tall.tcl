# ----------------------------------------------------------------------------
# macros_tall.tcl  SRAM pairs of the tall outline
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

# Pair pitch: the lower macro's row to the upper macro's row, over the channel
set pair_step [expr {[snap_up [expr {$core_y0 + $sram_height + $macro_channel}] $core_y0 $fp_row_height] - $core_y0}]
set pair_gap  [expr {2 * $macro_halo_y}]
set east_x    [snap_down [expr {$core_x1 - $sram_width}] $core_x0 $fp_site_width]

# The lower macro of each pair is mirrored (MX) to turn its pins up into the
# channel, as in the wide outline.
proc pair_places {pair x y} {
    global pair_step
    list ${pair}0 $x $y MX ${pair}1 $x [expr {$y + $pair_step}] R0
}

set placements {}
switch $macro_column_plan {
    column {
        # Pairs down the east edge in the order given, north to south, the
        # pocket for the stream pins taking the rows left between them
        set pocket [lsearch $macro_column_order pocket]
        if {$pocket < 0} {
            error "macros: macro_column_order $macro_column_order has no pocket"
        }
        set top $core_y1
        foreach pair [lrange $macro_column_order 0 [expr {$pocket - 1}]] {
            set y [expr {[snap_down [expr {$top - $sram_height}] $core_y0 $fp_row_height] - $pair_step}]
            lappend placements {*}[pair_places $pair $east_x $y]
            set top [expr {$y - $pair_gap}]
        }
        set bottom $core_y0
        foreach pair [lreverse [lrange $macro_column_order [expr {$pocket + 1}] end]] {
            set y [snap_up $bottom $core_y0 $fp_row_height]
            lappend placements {*}[pair_places $pair $east_x $y]
            set bottom [expr {$y + $pair_step + $sram_height + $pair_gap}]
        }
    }
    corner {
        # Stream pairs round a pocket centred on the east edge, the
        # scratchpad pair in the north-west corner
        set column [expr {2 * ($pair_step + $sram_height) + $macro_pocket}]
        set obuf_y [snap_down [expr {($core_y0 + $core_y1 - $column) / 2}] $core_y0 $fp_row_height]
        set ibuf_y [snap_up [expr {$obuf_y + $pair_step + $sram_height + $macro_pocket}] $core_y0 $fp_row_height]
        set spad_y [expr {[snap_down [expr {$core_y1 - $sram_height}] $core_y0 $fp_row_height] - $pair_step}]
        lappend placements {*}[pair_places u_spad $core_x0 $spad_y] {*}[pair_places u_ibuf $east_x $ibuf_y] \
            {*}[pair_places u_obuf $east_x $obuf_y]
    }
    default {
        error "macros: unknown macro_column_plan $macro_column_plan"
    }
}
if {[llength $placements] != 24} {
    error "macros: [expr {[llength $placements] / 4}] SRAMs placed, six expected"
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
