# ----------------------------------------------------------------------------
# clock_spread.tcl  Clock skew and port-register spread of a layout
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::env(CLOCKS_PROPAGATED) 1
source scripts/timing_session.tcl
source [required FLOW_SETTINGS]
set report_file [required REPORT_FILE]

# Arrival at a clock pin: the middle of the early and late rising edge
proc arrival {scene pin} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_spread: no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# ============================================================================
# Registers of clk and those on port paths
# ============================================================================
# The SRAMs are timed at their own clock pins and left out, as their BIST
# clock carries no clk
set registers {}
foreach cell [all_registers -clock clk -edge_triggered -cells] {
    if {[get_property [get_lib_cells -of_objects $cell] name] ni $macro_cell} {
        lappend registers $cell
    }
}
set clock_pins [get_pins -of_objects $registers -filter "direction == input && is_clock == 1"]
if {[llength $clock_pins] == 0} {
    error "clock_spread: no register clock pin of clk"
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in [concat $mode_ports $async_inputs]} continue
    lappend data_inputs $port
}
set port_cells [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_names {}
foreach cell $port_cells {
    dict set port_names [get_full_name $cell] 1
}

# ============================================================================
# Skew and spread at each corner
# ============================================================================
set lines [list "Clock arrival at the register clock pins of clk, mode func, parasitics as read" ""]
lappend lines [format "%-6s %6s %9s %9s %9s %9s %10s  %s" corner pins mean earliest latest skew port_regs "port spread, worst register"]
foreach scene {slow fast} {
    set arrivals {}
    foreach pin $clock_pins {
        lappend arrivals [list [get_full_name [get_cells -of_objects $pin]] [arrival $scene $pin]]
    }
    set values [lmap item $arrivals {lindex $item 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set spread 0.0
    set worst ""
    set count 0
    foreach item $arrivals {
        lassign $item name value
        if {![dict exists $port_names $name]} continue
        incr count
        if {abs($value - $mean) > $spread} {
            set spread [expr {abs($value - $mean)}]
            set worst $name
        }
    }
    lappend lines [format "%-6s %6d %9.3f %9.3f %9.3f %9.3f %10d  %.3f %s" $scene [llength $values] $mean \
        $earliest $latest [expr {$latest - $earliest}] $count $spread $worst]
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
