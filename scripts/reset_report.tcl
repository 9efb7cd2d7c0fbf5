# ----------------------------------------------------------------------------
# reset_report.tcl  Recovery and removal slack of the reset pins
# ----------------------------------------------------------------------------

source scripts/timing_session.tcl
set report_file [required REPORT_FILE]

set reset_pins [get_pins -hierarchical */RESET_B]
if {[llength $reset_pins] == 0} {
    error "reset_report: no reset pin found"
}

# Worst path of each reset pin, grouped by the register that releases it
set rows {}
set faults {}
foreach corner {slow fast} {
    foreach {side check} {max recovery min removal} {
        set ends [find_timing_paths -to $reset_pins -path_delay $side -corner $corner \
            -group_path_count 1000000 -endpoint_path_count 1]
        set groups {}
        foreach end $ends {
            if {![$end is_check] || [$end check_role] ne $check} continue
            set start [get_full_name [get_property $end startpoint]]
            regsub {\$.*$} $start {} start
            regsub {/[A-Z_]+$} $start {} start
            set slack [expr {[$end slack] * 1e9}]
            set depth 0
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    incr depth
                }
            }
            if {![dict exists $groups $start]} {
                dict set groups $start [list 0 1e30 0]
            }
            lassign [dict get $groups $start] count worst deepest
            dict set groups $start [list [incr count] [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}]]
        }
        if {![dict size $groups]} {
            lappend faults "no $check check at the $corner corner"
        }
        dict for {start figures} $groups {
            lappend rows [list $corner $check $start {*}$figures]
        }
    }
}

set lines {}
lappend lines "Reset pins of [file tail [required TIMING_DEF]], parasitics $parasitics, clocks $clocks"
lappend lines [format "Clock clk %.2f ns, %d reset pins" [get_property [get_clocks clk] period] [llength $reset_pins]]
lappend lines ""
lappend lines [format "%-6s %-9s %-40s %6s %9s %6s" corner check "released by" pins worst stages]
foreach row $rows {
    lassign $row corner check start count worst depth
    lappend lines [format "%-6s %-9s %-40s %6d %9.3f %6d" $corner $check $start $count $worst $depth]
}
set text [join $lines \n]
puts $text
set channel [open $report_file w]
puts $channel $text
close $channel
report_checks -to $reset_pins -path_delay max -corner slow -digits 3 >> $report_file
report_checks -to $reset_pins -path_delay min -corner fast -digits 3 >> $report_file

if {[llength $faults]} {
    foreach fault $faults { puts "reset_report: $fault" }
    error "reset_report: [llength $faults] faults"
}
