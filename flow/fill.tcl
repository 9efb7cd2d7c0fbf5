# ----------------------------------------------------------------------------
# fill.tcl  Metal fill of the routed database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Fill rules
# ============================================================================
proc fill_rule {layer shapes space clearance edge} {
    set widths {}
    set heights {}
    foreach {width height} $shapes {
        lappend widths $width
        lappend heights $height
    }
    set number [[[ord::get_db_tech] findLayer $layer] getNumber]
    return [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": %s,
      "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $layer $number $layer $edge [join $widths ", "] [join $heights ", "] $space $clearance]
}

set rules {}
foreach layer $fill_metal_layers {
    lappend rules [fill_rule $layer $fill_metal_shapes $fill_metal_space $fill_metal_clearance $fill_metal_edge]
}
foreach layer $fill_top_layers {
    lappend rules [fill_rule $layer $fill_top_shapes $fill_top_space $fill_top_clearance $fill_top_edge]
}
set rules_file $flow_results/fill_rules.json
set channel [open $rules_file w]
puts $channel "{\"layers\": {\n    [join $rules ",\n    "]\n}}"
close $channel

# ============================================================================
# Fill
# ============================================================================
set die [$block getDieArea]
density_fill -rules $rules_file \
    -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# ============================================================================
# Keep-outs
# ============================================================================
# SRAM outlines on the listed layers, each signal pin on its own layer, and
# the wires of the clock and port nets where the settings keep fill away
set keepouts {}
set margin [expr {round($fill_sram_clearance * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    foreach layer $fill_sram_layers {
        lappend keepouts [list $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set sram_count [llength $keepouts]

set margin [expr {round($fill_pin_clearance * $dbu)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend keepouts [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}
set pin_count [expr {[llength $keepouts] - $sram_count}]

set margin [expr {round($fill_net_clearance * $dbu)}]
set net_count 0
if {$margin > 0} {
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set kept 0
        if {"clock" in $fill_net_classes && [$net getSigType] eq "CLOCK"} {
            set kept 1
        }
        if {"ports" in $fill_net_classes && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
            set kept 1
        }
        set wire [$net getWire]
        if {!$kept || $wire eq "NULL"} continue
        incr net_count
        set walker [odb::dbWirePathItr]
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {[$shape isVia] || [[$shape getTechLayer] getName] ni $fill_net_layers} continue
                lappend keepouts [list [[$shape getTechLayer] getName] \
                    [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
            }
        }
    }
}
# Clock trunks, the clock nets that drive buffers alone, keep fill off the
# layers next to theirs as well
set margin [expr {round($fill_trunk_clearance * $dbu)}]
set trunk_count 0
if {$margin > 0} {
    set levels {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend levels [$layer getName]
        }
    }
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A"} {
                set trunk 0
                break
            }
        }
        if {!$trunk} continue
        incr trunk_count
        set walker [odb::dbWirePathItr]
        $walker begin [$net getWire]
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {[$shape isVia]} continue
                set level [lsearch $levels [[$shape getTechLayer] getName]]
                foreach neighbour [list [lindex $levels [expr {$level - 1}]] [lindex $levels [expr {$level + 1}]]] {
                    if {$neighbour ni $fill_trunk_layers} continue
                    lappend keepouts [list $neighbour \
                        [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
                }
            }
        }
    }
}
puts "fill: keep-outs of $sram_count SRAM outlines, $pin_count pins, $net_count nets and $trunk_count clock trunks,\
      [llength $keepouts] in all"

# The top-up keeps out of the same places
set channel [open $flow_results/fill_keepouts.txt w]
foreach keepout $keepouts {
    puts $channel $keepout
}
close $channel

# Keep-outs by layer and by square of the grid, so that each fill shape is
# tested against its neighbours alone
set grid [expr {20 * $dbu}]
array set buckets {}
foreach keepout $keepouts {
    lassign $keepout layer x1 y1 x2 y2
    for {set column [expr {$x1 / $grid}]} {$column <= $x2 / $grid} {incr column} {
        for {set row [expr {$y1 / $grid}]} {$row <= $y2 / $grid} {incr row} {
            lappend buckets($layer,$column,$row) [list $x1 $y1 $x2 $y2]
        }
    }
}

set removed 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    set fx1 [$rect xMin]
    set fy1 [$rect yMin]
    set fx2 [$rect xMax]
    set fy2 [$rect yMax]
    set hit 0
    for {set column [expr {$fx1 / $grid}]} {$column <= $fx2 / $grid && !$hit} {incr column} {
        for {set row [expr {$fy1 / $grid}]} {$row <= $fy2 / $grid && !$hit} {incr row} {
            if {![info exists buckets($layer,$column,$row)]} continue
            foreach box $buckets($layer,$column,$row) {
                lassign $box x1 y1 x2 y2
                if {$fx2 > $x1 && $fx1 < $x2 && $fy2 > $y1 && $fy1 < $y2} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "fill: $removed shapes removed in keep-outs"

# ============================================================================
# Summary
# ============================================================================
array set count {}
array set area {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    if {![info exists count($layer)]} {
        set count($layer) 0
        set area($layer) 0.0
    }
    incr count($layer)
    set area($layer) [expr {$area($layer) + [$rect dx] * double([$rect dy]) / ($dbu * $dbu)}]
}
foreach layer [lsort [array names count]] {
    puts [format "fill: %-10s %7d shapes %10.0f um2" $layer $count($layer) $area($layer)]
}

flow_save 6_2_fill
