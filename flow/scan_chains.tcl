# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan chains stitched by placement, one clock each
# ----------------------------------------------------------------------------

source flow/load.tcl

set block [ord::get_db_block]

# Clock port behind a clock net, through clock gates and buffers
set clock_roots [dict create]
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
        return [dict get $clock_roots $name]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set root [clock_root [$input getNet]]
                    break
                }
            }
        }
    }
    dict set clock_roots $name $root
    return $root
}

# Scan flops by clock, with their centres
set scan_masters [dict values $scan_twins]
set flops {clk {} clk_ring {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {![dict exists $flops $root]} {
        error "scan_chains: [$inst getName] is clocked from '$root', not from clk or clk_ring"
    }
    set box [$inst getBBox]
    dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a set of flops in lanes stacked from south to north, east-going and
# west-going in turn, so that an even count of lanes ends where it began
proc lane_order {entries lanes} {
    set entries [lsort -integer -index 2 $entries]
    set size [expr {int(ceil(double([llength $entries]) / $lanes))}]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members [lrange $entries [expr {$lane * $size}] [expr {($lane + 1) * $size - 1}]]
        if {$lane % 2 == 0} {
            lappend order {*}[lsort -integer -index 1 $members]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 1 $members]
        }
    }
    return $order
}

# Synchronizer first stages go to the middle of their chain, away from both
# ends, because the last flop of a chain drives scan_out and nothing else
# may read a first stage.
proc clear_ends {order clearance} {
    global scan_sync_stage
    set moved {}
    set kept {}
    set count [llength $order]
    for {set i 0} {$i < $count} {incr i} {
        set entry [lindex $order $i]
        if {($i < $clearance || $i >= $count - $clearance) &&
            [regexp $scan_sync_stage [[lindex $entry 0] getName]]} {
            lappend moved $entry
        } else {
            lappend kept $entry
        }
    }
    set middle [expr {[llength $kept] / 2}]
    return [linsert $kept $middle {*}$moved]
}

# Chains 0 to 8 on clk in bands from south to north, chain 9 on clk_ring
set chains {}
set clk_flops [lsort -integer -index 2 [dict get $flops clk]]
set band [expr {int(ceil(double([llength $clk_flops]) / $scan_clk_chains))}]
for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
    set members [lrange $clk_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]
    lappend chains clk [clear_ends [lane_order $members $scan_chain_lanes] $scan_end_clearance]
}
lappend chains clk_ring [clear_ends [lane_order [dict get $flops clk_ring] $scan_chain_lanes] $scan_end_clearance]

# Stitching
set chain_file [open $flow_results/scan_chains.txt w]
puts $chain_file "# chain position instance clock"
set chain 0
foreach {clock order} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_chains: no scan port for chain $chain"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    set position 0
    foreach entry $order {
        set flop [lindex $entry 0]
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
        puts $chain_file "$chain $position [$flop getName] $clock"
        incr position
    }

    # The RTL ties scan_out low through a buffer, which now takes the last Q
    set out_net [$scan_out getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        $scan_out disconnect
        $scan_out connect $previous
    }
    puts [format "scan_chains: chain %d on %-8s %4d flops" $chain $clock [llength $order]]
    incr chain
}
close $chain_file

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

# Chain lengths and ends
foreach {clock order} $chains {
    if {[llength $order] > $scan_chain_max} {
        error "scan_chains: a chain on $clock holds [llength $order] flops, over $scan_chain_max"
    }
    if {[regexp $scan_sync_stage [[lindex $order end 0] getName]]} {
        error "scan_chains: a chain on $clock ends on [[lindex $order end 0] getName]"
    }
}

estimate_parasitics -placement
source flow/checks.tcl
report_stage_timing 3_2_chains
flow_save 3_2_chains
