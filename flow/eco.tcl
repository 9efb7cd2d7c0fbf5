# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the extracted routed layout
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set eco_dir $flow_results/5_3_eco
file mkdir $eco_dir

# The extraction rules lie beside the platform's RC file
set rcx_rules [file join [file dirname [flow_env RC_FILE]] rcx_patterns.rules]
define_process_corner -ext_model_index 0 nominal

# Extraction of the routed wires, read back with each corner's scale. A
# level that must keep its setup slack under the chip's fill is repaired with
# every capacitance raised by eco_fill_scale as well.
proc read_routed_parasitics {name} {
    global eco_dir eco_cap_scale eco_fill_scale rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $eco_dir/$name.spef
    foreach {corner scale} $eco_cap_scale {
        if {$eco_fill_scale != 1.0} {
            set scale [format %.4f [expr {$scale * $eco_fill_scale}]]
        }
        set scaled $eco_dir/$name.$corner.spef
        puts [exec python3 scripts/scale_spef.py $eco_dir/$name.spef $scaled $scale]
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}

# Worst slacks and limit violations
proc timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures "$corner setup wns" [worst_slack -max -corner $corner]
        dict set figures "$corner hold wns"  [worst_slack -min -corner $corner]
    }
    dict set figures "max slew violations"        [sta::max_slew_violation_count]
    dict set figures "max capacitance violations" [sta::max_capacitance_violation_count]
    dict set figures "max fanout violations"      [sta::max_fanout_violation_count]
    return $figures
}

# Master and place of every instance, and the pins of every signal net
proc cell_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# ============================================================================
# Timing of the routed layout
# ============================================================================
read_routed_parasitics before
set before [timing_figures]

# Only a real violation starts a repair, which then aims at the margins. A
# routed layout can end a little under the hold margin of the earlier
# repairs, and a clean layout must not change for that.
set failing {}
foreach corner {slow fast} {
    if {[dict get $before "$corner setup wns"] < 0} {
        lappend failing "$corner setup"
    }
    if {[dict get $before "$corner hold wns"] < 0} {
        lappend failing "$corner hold"
    }
}
foreach limit {slew capacitance fanout} {
    if {[dict get $before "max $limit violations"] > 0} {
        lappend failing "max $limit"
    }
}

# ============================================================================
# Repair
# ============================================================================
set cells_before [cell_state $block]
set nets_before  [net_pins $block]
set added    {}
set resized  {}
set removed  {}
set moved    {}
set rerouted {}

if {[llength $failing] == 0} {
    set outcome "Nothing to repair: the routed database is kept as it is, and nothing is rerouted."
} else {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $repair_setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # Everything that kept its master and place is locked for the
    # legalization, so that only new and resized cells move
    set cells_repaired [cell_state $block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        if {[dict get $cells_repaired $name] ne [dict get $cells_before $name]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $eco_max_displace
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Changes against the routed database
    set cells_after [cell_state $block]
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend added $name
        } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
            lappend resized $name
        } elseif {$state ne [dict get $cells_before $name]} {
            lappend moved $name
        }
    }
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend removed $name
        }
    }
    set changed_cells {}
    foreach name [concat $added $resized $moved] {
        dict set changed_cells $name 1
    }

    # Wires of every net whose pins changed or moved are taken out, so that
    # the router draws them again
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $nets_before $name]}]
        if {!$touched} {
            set pins {}
            foreach iterm [$net getITerms] {
                set cell [[$iterm getInst] getName]
                lappend pins $cell/[[$iterm getMTerm] getName]
                if {[dict exists $changed_cells $cell]} {
                    set touched 1
                }
            }
            if {[lsort $pins] ne [dict get $nets_before $name]} {
                set touched 1
            }
        }
        if {!$touched} continue
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    if {[llength $rerouted] == 0} {
        set outcome "Repair changed no cell: nothing is rerouted."
    } else {
        detailed_route \
            -output_drc $flow_results/reports/5_3_eco_drc.rpt \
            -bottom_routing_layer [lindex $fp_signal_layers 0] \
            -top_routing_layer [lindex $fp_signal_layers end] \
            -verbose 1
        read_routed_parasitics after
        set outcome "Repaired and rerouted incrementally."
    }
}
set after [timing_figures]
set antenna_violations [check_antennas]

# ============================================================================
# Report
# ============================================================================
set scales "scaled by corner ($eco_cap_scale)"
if {$eco_fill_scale != 1.0} {
    append scales " and by $eco_fill_scale for fill"
}
set lines [list "ECO of [flow_env FLOW_FROM], mode $flow_mode, extracted parasitics $scales" ""]
lappend lines [format "%-28s %10s %10s" figure before after]
dict for {figure value} $before {
    if {[string match *wns $figure]} {
        lappend lines [format "%-28s %10.3f %10.3f" "$figure (ns)" $value [dict get $after $figure]]
    } else {
        lappend lines [format "%-28s %10d %10d" $figure $value [dict get $after $figure]]
    }
}
lappend lines ""
lappend lines [format "%-28s %10.3f" "setup margin (ns)" $repair_setup_margin]
lappend lines [format "%-28s %10.3f" "hold margin (ns)" $hold_margin]
lappend lines [format "%-28s %10d" "cells added" [llength $added]]
lappend lines [format "%-28s %10d" "cells resized" [llength $resized]]
lappend lines [format "%-28s %10d" "cells removed" [llength $removed]]
lappend lines [format "%-28s %10d" "cells moved" [llength $moved]]
lappend lines [format "%-28s %10d" "nets rerouted" [llength $rerouted]]
lappend lines [format "%-28s %10d" "antenna violations" $antenna_violations]
lappend lines ""
if {[llength $failing]} {
    lappend lines "Failing before the repair: [join $failing {, }]."
}
lappend lines $outcome

set text [join $lines \n]
puts $text
set channel [open $flow_results/reports/5_3_eco.txt w]
puts $channel $text
close $channel

report_stage_timing 5_3_eco
report_sram_hold 5_3_eco
flow_save 5_3_eco
