# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock trees, early SRAM clocks and repair after the tree
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The SRAMs leave the tree while it is built and are hung on an upper branch
# afterwards, so that their clock arrives early by about cts_sram_offset.
# That covers most of the 0.97 ns of hold that their inputs need.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_cell} continue
    set pin [$inst findITerm $sram_clock_pin]
    lappend srams $inst [$pin getNet]
    $pin disconnect
}

# Trees. With cts_leaf_buffers set, only those cells drive the clusters of
# registers at the leaves.
set cts_options {}
if {$cts_leaf_buffers ne ""} {
    lappend cts_options -sink_clustering_buffer $cts_leaf_buffers
}
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_span \
    -max_skew $cts_max_skew \
    -apply_ndr $cts_ndr \
    {*}$cts_options
estimate_parasitics -placement

# Latency at a pin at the slow corner, midway between early and late
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_tree: no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Buffer outputs of a tree, walked down from its root net
proc tree_taps {root_net} {
    set taps {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            lappend taps [$output getNet] $inst
            lappend nets [$output getNet]
        }
    }
    return $taps
}

# Mean register latency, from every fifth register of the tree
set latencies {}
set index 0
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk]] {
    if {[incr index] % 5} continue
    lappend latencies [slow_arrival $pin]
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$mean - $cts_sram_offset}]
puts [format "clock_tree: clk registers at %.3f ns mean, SRAM clocks aimed at %.3f ns" $mean $target]

# The SRAM clock pin faces its pair's channel, which wiring enters only at
# its ends. With cts_sram_detour set, a tap above or below the pair is
# costed round the nearer end of the channel instead of straight across.
proc pair_channel {inst} {
    global macro_cell
    set own [$inst getBBox]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || [[$other getMaster] getName] ni $macro_cell} continue
        set box [$other getBBox]
        if {[$box xMax] <= [$own xMin] || [$box xMin] >= [$own xMax]} continue
        set x0 [expr {min([$own xMin], [$box xMin])}]
        set x1 [expr {max([$own xMax], [$box xMax])}]
        if {[$box yMin] >= [$own yMax]} {
            return [list $x0 [$own yMax] $x1 [$box yMin]]
        }
        return [list $x0 [$box yMax] $x1 [$own yMin]]
    }
    return {}
}

proc sram_wire {tap_x tap_y pin_x pin_y channel} {
    set straight [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
    if {![llength $channel]} {
        return $straight
    }
    lassign $channel x0 y0 x1 y1
    if {$tap_x <= $x0 || $tap_x >= $x1 || ($tap_y >= $y0 && $tap_y <= $y1)} {
        return $straight
    }
    expr {abs($tap_y - $pin_y) + min($tap_x + $pin_x - 2 * $x0, 2 * $x1 - $tap_x - $pin_x)}
}

# A net that drives registers itself arrives near their mean, so with
# cts_sram_tap_leaves at 0 an SRAM only hangs on the nets above the leaves
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Each SRAM takes the tap nearest its clock pin whose latency lies closest
# to the aim, among those with a free fanout slot. The SRAM's wire comes
# after the tree is balanced, so a weak tap driver would delay every register
# below it. Only drivers in cts_sram_tap_cells are taken, each for at most
# cts_sram_per_tap SRAMs.
set tap_use {}
set sram_buffer_delay [expr {$cts_sram_buffer eq "" ? 0.0 : $cts_sram_buffer_delay}]
foreach {inst root_net} $srams {
    set pin  [$inst findITerm $sram_clock_pin]
    set box  [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set channel [expr {$cts_sram_detour ? [pair_channel $inst] : {}}]
    set best ""
    set best_cost 1e30
    foreach {net buffer} [tree_taps $root_net] {
        if {[llength [$net getITerms]] > $cts_cluster_size} continue
        if {[[$buffer getMaster] getName] ni $cts_sram_tap_cells} continue
        if {!$cts_sram_tap_leaves && [drives_registers $net]} continue
        if {[dict exists $tap_use $net] && [dict get $tap_use $net] >= $cts_sram_per_tap} continue
        set location [$buffer getLocation]
        set distance [expr {[sram_wire [lindex $location 0] [lindex $location 1] $pin_x $pin_y $channel] / double($dbu)}]
        if {$distance > $cts_sram_reach} continue
        set arrival [expr {[slow_arrival [get_pins [$buffer getName]/X]] + $sram_buffer_delay}]
        set cost [expr {abs($arrival - $target) + $distance * 0.0005}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    if {$best eq ""} {
        error "clock_tree: no tap within $cts_sram_reach um of [$inst getName]"
    }
    dict incr tap_use $best
    set driver [[$best getFirstOutput] getInst]

    # With cts_sram_buffer set, the SRAM's wire hangs on a buffer of its own
    # beside the tap, so that its detour does not delay the tap's branches
    if {$cts_sram_buffer ne ""} {
        set name [string map {. _} [$inst getName]]_clkbuf
        set sram_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_sram_buffer] $name]
        $sram_buffer setLocation {*}[$driver getLocation]
        $sram_buffer setPlacementStatus PLACED
        set sram_net [odb::dbNet_create $block ${name}_net]
        $sram_net setSigType CLOCK
        [$sram_buffer findITerm A] connect $best
        [$sram_buffer findITerm X] connect $sram_net
        $pin connect $sram_net
    } else {
        $pin connect $best
    }
    puts [format "clock_tree: %-16s on %s (%s), cost %.3f" [$inst getName] [$best getName] \
        [[$driver getMaster] getName] $best_cost]
}
if {$cts_sram_buffer ne ""} {
    global_connect
}
estimate_parasitics -placement
foreach {inst root_net} $srams {
    set arrival [slow_arrival [get_pins [$inst getName]/$sram_clock_pin]]
    puts [format "clock_tree: %-16s clock at %.3f ns, %.3f ns before the registers" \
        [$inst getName] $arrival [expr {$mean - $arrival}]]
}

# Constraints again, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc [flow_env SDC_FILE]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold [expr {0.05 + $hold_margin_sram}] \
    [get_pins -of_objects [sram_cells] -filter "name == $sram_clock_pin"]
estimate_parasitics -placement

repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
if {$port_buffers_late} {
    source flow/port_buffers.tcl
    buffer_ports_again clock_tree
}
detailed_placement -max_displacement $dpl_max_displace
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_1_cts
report_sram_hold 4_1_cts
report_clock_skew -digits 3
report_design_area
flow_save 4_1_cts
