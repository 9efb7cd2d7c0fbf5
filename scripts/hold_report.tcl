# ----------------------------------------------------------------------------
# hold_report.tcl  Worst hold paths of a layout by class
# ----------------------------------------------------------------------------

source scripts/timing_session.tcl
set report_file [required REPORT_FILE]
set corner      fast
set depth       3

# Mean clock arrival at the registers of each clock, the reference of the
# port budgets
proc clock_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]] {
        with_output_to_variable text {report_arrival -scene fast -digits 6 $pin}
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set total [expr {$total + $late}]
            incr count
        }
    }
    if {$count == 0} {
        error "hold_report: no register of $clock has a clock arrival"
    }
    expr {$total / $count}
}

proc capture_offset {path means} {
    set clock [$path endpoint_clock]
    if {$clock eq "NULL" || $clock eq ""} { return "-" }
    set arrival [capture_arrival $path]
    if {$arrival eq ""} { return "-" }
    format %+.3f [expr {$arrival - [dict get $means [get_name $clock]]}]
}

proc capture_arrival {path} {
    set pin [get_pins -quiet [get_full_name [$path pin]]]
    if {$pin eq ""} { return "" }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet $cell/CLK]
    if {$clock_pin eq ""} { set clock_pin [get_pins -quiet $cell/A_CLK] }
    if {$clock_pin eq ""} { return "" }
    with_output_to_variable text {report_arrival -scene fast -digits 6 $clock_pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return $late
}

# Register, port and SRAM pins that set the classes
set srams {}
foreach master $::env(SRAM_CELL) {
    lappend srams {*}[get_cells -quiet -filter "ref_name == $master"]
}
set sram_pins  [get_pins -of_objects $srams -filter "direction == input"]
set registers  [all_registers -edge_triggered]
set reg_clocks [all_registers -edge_triggered -clock_pins]
set reg_data   [get_pins -of_objects $registers -filter "name == D"]
set scan_data  [get_pins -of_objects $registers -filter "name == SCD"]
set inputs     [all_inputs -no_clocks]
set outputs    [all_outputs]

set classes [list \
    "input ports"          [list -from $inputs] \
    "SRAM inputs"          [list -to $sram_pins] \
    "register to register" [list -from $reg_clocks -to $reg_data] \
    "scan shift"           [list -from $reg_clocks -to $scan_data] \
    "output ports"         [list -to $outputs] \
]

set means [dict create clk [clock_mean clk] clk_ring [clock_mean clk_ring]]
set lines {}
lappend lines "Hold of [file tail [required TIMING_DEF]] at the $corner corner, mode $::env(SIGNOFF_MODE), parasitics $parasitics"
lappend lines [format "Mean clock arrival at the registers: clk %.3f ns, clk_ring %.3f ns" \
    [dict get $means clk] [dict get $means clk_ring]]
lappend lines ""
lappend lines [format "%-22s %8s %8s  %-34s %s" class slack "capture" startpoint endpoint]
set worst_all 1e9
foreach {class options} $classes {
    set paths [find_timing_paths {*}$options -path_delay min -corner $corner \
        -group_path_count $depth -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        lappend lines [format "%-22s %8s" $class "no path"]
        continue
    }
    foreach path $paths {
        set slack [expr {[$path slack] * 1e9}]
        set offset [capture_offset $path $means]
        lappend lines [format "%-22s %8.3f %8s  %-34s %s" $class $slack $offset \
            [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        if {$slack < $worst_all} { set worst_all $slack }
    }
}
lappend lines ""
lappend lines [format "worst hold slack %.3f ns" $worst_all]
lappend lines "capture: clock arrival at the capturing register less the mean of its clock, in ns"

set text [join $lines \n]
puts $text
set channel [open $report_file w]
puts $channel $text
close $channel
