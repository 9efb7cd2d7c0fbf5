# ----------------------------------------------------------------------------
# fill_import.tcl  Top-up fill into the database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Top-up shapes
# ============================================================================
# One shape a line: layer and corners in database units
set added 0
set channel [open [flow_env FILL_TOPUP]]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} {
        error "fill_import: unreadable line '$line'"
    }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
        error "fill_import: no layer $name"
    }
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    incr added
}
close $channel
puts "fill_import: $added top-up shapes added"

# ============================================================================
# Summary
# ============================================================================
set dbu [$tech getDbUnitsPerMicron]
array set count {}
array set area {}
foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    if {![info exists count($name)]} {
        set count($name) 0
        set area($name) 0.0
    }
    incr count($name)
    set area($name) [expr {$area($name) + [$rect dx] * double([$rect dy]) / ($dbu * $dbu)}]
}
foreach name [lsort [array names count]] {
    puts [format "fill_import: %-10s %7d shapes %10.0f um2" $name $count($name) $area($name)]
}

# Database and DEF before any extraction
write_verilog $flow_results/final.v
write_db  $flow_results/final.odb
write_def $flow_results/final.def
flow_save 6_1_final
