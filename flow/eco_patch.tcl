# ----------------------------------------------------------------------------
# eco_patch.tcl  Functional change of a routed database by rewiring
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

set block     [ord::get_db_block]
set patch_dir $flow_results/eco_patch
file mkdir $patch_dir
set patched_netlist [flow_env ECO_NETLIST]
set cone_options [list --patched $patched_netlist --ignore {port:scan_out.*} --lib {*}[flow_env LIBS_SLOW]]

# The extraction rules lie beside the platform's RC file
set rcx_rules [file join [file dirname [flow_env RC_FILE]] rcx_patterns.rules]
define_process_corner -ext_model_index 0 nominal

proc read_routed_parasitics {name} {
    global patch_dir eco_cap_scale rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $patch_dir/$name.spef
    foreach {corner scale} $eco_cap_scale {
        set scaled $patch_dir/$name.$corner.spef
        puts [exec python3 scripts/scale_spef.py $patch_dir/$name.spef $scaled $scale]
        read_spef -corner $corner $scaled
        file delete $scaled
    }
    file delete $patch_dir/$name.spef
}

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

proc cell_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Length, extent and segment count of each signal net's wire
proc wire_state {block} {
    set wires {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires [$net getName] {}
        } else {
            set box [$wire getBBox]
            dict set wires [$net getName] [list [$wire getLength] [$wire count] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $wires
}

# ============================================================================
# Changed logic
# ============================================================================
read_routed_parasitics before
set before [timing_figures]
set cells_before [cell_state $block]
set wires_before [wire_state $block]

write_verilog $patch_dir/start.v
set moves_file $patch_dir/moves.txt
file delete $moves_file
puts [exec python3 scripts/eco_cone.py rewire --database $patch_dir/start.v --out $moves_file {*}$cone_options]

# Each move names a cell pin and the nets that carry the value it must read.
# Of several, the one whose driver lies nearest to the cell is taken.
set moves {}
set channel [open $moves_file]
foreach line [split [read $channel] \n] {
    if {[llength $line] < 4 || [lindex $line 0] ne "move"} continue
    lassign $line - cell_name pin_name
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $cell_name in the database"
    }
    set iterm [$inst findITerm $pin_name]
    lassign [$inst getLocation] x y
    set best {}
    foreach net_name [lrange $line 3 end] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "eco: no net $net_name in the database"
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] dx dy
        } else {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set dx [$box xMin]
            set dy [$box yMin]
        }
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    lappend moves [list $iterm [$iterm getNet] [lindex $best 0] [lindex $best 1]]
}
close $channel
if {[llength $moves] != 1} {
    error "eco: [llength $moves] candidate pin moves, expected exactly one"
}

# ============================================================================
# Rewiring
# ============================================================================
global_route -start_incremental
set touched {}
foreach move $moves {
    lassign $move iterm old_net new_net distance
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts "eco: $pin moves from [$old_net getName] to [$new_net getName] (driver [expr {$distance / 1000.0}] um away)"
    $iterm disconnect
    $iterm connect $new_net
    lappend touched $old_net $new_net
}
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route \
    -output_drc $flow_results/reports/eco_patch_drc.rpt \
    -bottom_routing_layer [lindex $fp_signal_layers 0] \
    -top_routing_layer [lindex $fp_signal_layers end] \
    -verbose 1
set antenna_violations [check_antennas]

# ============================================================================
# Agreement with the patched netlist
# ============================================================================
write_verilog $patch_dir/patched.v
puts [exec python3 scripts/eco_cone.py check --database $patch_dir/patched.v {*}$cone_options]

# ============================================================================
# Report
# ============================================================================
read_routed_parasitics after
set after [timing_figures]
set cells_after [cell_state $block]
set wires_after [wire_state $block]

set added {}
set resized {}
set moved {}
set removed {}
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
set rerouted {}
dict for {name state} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} {
        lappend rerouted $name
    }
}

set lines [list "Functional ECO of [flow_env FLOW_FROM] to $patched_netlist, mode $flow_mode of [file tail [flow_env SDC_FILE]]" \
    "Extracted parasitics scaled by corner ($eco_cap_scale)" ""]
foreach move $moves {
    lassign $move iterm old_net new_net
    lappend lines "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName]) moved from net [$old_net getName] to net [$new_net getName]"
}
lappend lines ""
lappend lines [format "%-28s %10s %10s" figure before after]
dict for {figure value} $before {
    if {[string match *wns $figure]} {
        lappend lines [format "%-28s %10.3f %10.3f" "$figure (ns)" $value [dict get $after $figure]]
    } else {
        lappend lines [format "%-28s %10d %10d" $figure $value [dict get $after $figure]]
    }
}
lappend lines ""
lappend lines [format "%-28s %10d" "cells added" [llength $added]]
lappend lines [format "%-28s %10d" "cells resized" [llength $resized]]
lappend lines [format "%-28s %10d" "cells removed" [llength $removed]]
lappend lines [format "%-28s %10d" "cells moved" [llength $moved]]
lappend lines [format "%-28s %10d" "nets rerouted" [llength $rerouted]]
lappend lines [format "%-28s %10d" "antenna violations" $antenna_violations]
lappend lines ""
lappend lines "Rerouted nets: [join [lsort $rerouted] { }]"

set text [join $lines \n]
puts $text
set channel [open $flow_results/reports/eco_patch.txt w]
puts $channel $text
close $channel

report_stage_timing eco_patch
flow_save 5_2_route
