# ----------------------------------------------------------------------------
# reset_tree.tcl  Planned buffer tree of a high-fanout reset net
# ----------------------------------------------------------------------------

proc reset_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Nets of a reset root's buffer forest, and the pins at its leaves
proc reset_forest {root} {
    set nets {}
    set buffers {}
    set sinks {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[reset_is_buffer $inst]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $nets $buffers $sinks]
}

# Roots: nets driven by other than a buffer whose forest reaches at least
# reset_tree_min_sinks asynchronous reset pins
proc reset_tree_roots {} {
    global reset_tree_min_sinks
    set roots {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [reset_is_buffer [$driver getInst]]} continue
        set resets 0
        foreach iterm [lindex [reset_forest $net] 2] {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                incr resets
            }
        }
        if {$resets >= $reset_tree_min_sinks} {
            lappend roots $net
        }
    }
    return $roots
}

# Before global placement the forests are kept out of the placer's repair
proc reset_tree_hold {} {
    set roots [reset_tree_roots]
    if {![llength $roots]} {
        error "reset_tree: no net reaches $::reset_tree_min_sinks reset pins"
    }
    foreach root $roots {
        lassign [reset_forest $root] nets buffers sinks
        foreach net $nets {
            $net setDoNotTouch 1
        }
        puts "reset_tree: [$root getName] held, [llength $sinks] sinks behind [llength $buffers] buffers"
    }
}

# ============================================================================
# Tree
# ============================================================================
proc reset_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split items {object x y} by count into k groups, each of at most size
# items, halving along the wider side of their box
proc reset_split {items groups size} {
    if {$groups == 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set count [llength $items]
    set first_groups [expr {$groups / 2}]
    set first [expr {round(double($count) * $first_groups / $groups)}]
    set first [expr {min($size * $first_groups, max($count - $size * ($groups - $first_groups), $first))}]
    concat [reset_split [lrange $sorted 0 [expr {$first - 1}]] $first_groups $size] \
           [reset_split [lrange $sorted $first end] [expr {$groups - $first_groups}] $size]
}

# Cell for a group from its span in microns
proc reset_cell {span} {
    global reset_tree_cells
    set cells $reset_tree_cells
    while {[llength $cells] > 1} {
        lassign $cells cell limit
        if {$span <= $limit} {
            return $cell
        }
        set cells [lrange $cells 2 end]
    }
    lindex $cells 0
}

proc reset_tree_build {} {
    global reset_tree_fanout
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set roots [reset_tree_roots]
    if {![llength $roots]} {
        error "reset_tree: no net reaches $::reset_tree_min_sinks reset pins"
    }
    set tree 0
    foreach root $roots {
        lassign [reset_forest $root] nets buffers sinks

        # Old buffers out, sinks free
        foreach net $nets {
            $net setDoNotTouch 0
        }
        foreach iterm $sinks {
            $iterm disconnect
        }
        foreach inst $buffers {
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }

        # Logic that reads the reset hangs on a branch of its own, which
        # repair may buffer. The reset pins get the tree.
        set resets {}
        set logic {}
        foreach iterm $sinks {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend resets $iterm
            } else {
                lappend logic $iterm
            }
        }
        if {[llength $logic]} {
            set driver [[$root getFirstOutput] getInst]
            set name reset_tree${tree}_logic
            set master [[ord::get_db] findMaster [lindex $::reset_tree_cells 0]]
            set inst [odb::dbInst_create $block $master $name]
            lassign [reset_centre [$driver findITerm [[[$root getFirstOutput] getMTerm] getName]]] x y
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm X] connect $net
            [$inst findITerm A] connect $root
            foreach iterm $logic {
                $iterm connect $net
            }
        }

        # Levels from the reset pins up, until one driver is left. The tree's
        # nets are kept from repair, so that it stays as built.
        set items [lmap iterm $resets { concat [list $iterm] [reset_centre $iterm] }]
        set level 0
        set added 0
        set tree_cells {}
        while {1} {
            incr level
            set groups [expr {([llength $items] + $reset_tree_fanout - 1) / $reset_tree_fanout}]
            set next {}
            foreach group [reset_split $items $groups $reset_tree_fanout] {
                set xs [lmap item $group { lindex $item 1 }]
                set ys [lmap item $group { lindex $item 2 }]
                set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $group]))}]
                set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $group]))}]
                set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
                set master [[ord::get_db] findMaster [reset_cell $span]]
                set name reset_tree${tree}_${level}_[incr added]
                set inst [odb::dbInst_create $block $master $name]
                $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $inst setPlacementStatus PLACED
                lappend tree_cells $inst
                set net [odb::dbNet_create $block ${name}_net]
                [$inst findITerm X] connect $net
                foreach item $group {
                    [lindex $item 0] connect $net
                }
                $net setDoNotTouch 1
                lappend next [list [$inst findITerm A] $x $y]
            }
            set items $next
            puts "reset_tree: [$root getName] level $level, [llength $items] drivers"
            if {[llength $items] == 1} break
        }
        [lindex $items 0 0] connect $root
        $root setDoNotTouch 1
        foreach inst $tree_cells {
            $inst setDoNotTouch 1
        }
        puts "reset_tree: [$root getName] [llength $resets] reset pins and [llength $logic] logic pins,\
            [llength $buffers] buffers removed, $added added in $level levels"
        incr tree
    }
    global_connect
}
