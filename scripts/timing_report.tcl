# ----------------------------------------------------------------------------
# timing_report.tcl  Setup, hold and electrical summary of a layout
# ----------------------------------------------------------------------------

source scripts/timing_session.tcl
set report_file [required REPORT_FILE]

proc failing_endpoints {corner side} {
    llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
}

# Summary by corner
set lines {}
lappend lines "Timing of [file tail [required TIMING_DEF]], mode $::env(SIGNOFF_MODE), parasitics $parasitics, clocks $clocks"
lappend lines [format "Clock clk %.2f ns, clk_ring %.2f ns" \
    [get_property [get_clocks clk] period] [get_property [get_clocks clk_ring] period]]
lappend lines ""
lappend lines [format "%-6s %-6s %9s %11s %9s" corner check wns tns failing]
foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
        lappend lines [format "%-6s %-6s %9.3f %11.3f %9d" $corner $check \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner] \
            [failing_endpoints $corner $side]]
    }
}

# Hold at the SRAM inputs, which the early SRAM clocks and delay cells cover
lappend lines ""
lappend lines [format "%-16s %-6s %9s %7s" SRAM corner "hold wns" failing]
set srams {}
foreach master [required SRAM_CELL] {
    lappend srams {*}[get_cells -quiet -filter "ref_name == $master"]
}
foreach sram $srams {
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    foreach corner {slow fast} {
        set ends [find_timing_paths -to $inputs -path_delay min -corner $corner \
            -group_path_count 1000 -endpoint_path_count 1]
        set slacks [lmap end $ends { expr {[$end slack] * 1e9} }]
        lappend lines [format "%-16s %-6s %9.3f %7d" [get_full_name $sram] $corner \
            [tcl::mathfunc::min {*}$slacks] [llength [lsearch -all -inline -regexp $slacks {^-}]]]
    }
}
set text [join $lines \n]
puts $text
set channel [open $report_file w]
puts $channel $text
puts $channel ""
close $channel

# Details
report_check_types -max_slew -max_capacitance -max_fanout >> $report_file
report_checks -path_delay max -corner slow -group_path_count 30 -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 3 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report_file
