# ----------------------------------------------------------------------------
# loop_report.tcl  Worst slack of the ALU bypass loop, both corners
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
source scripts/timing_session.tcl
set report_file [required REPORT_FILE]

# The loop starts at both ALUs' operand registers and ends at every operand
# register of every unit, through the ALU, its result bus and a bypass mux.
set sources {}
foreach unit {alu0 alu1} {
    foreach side {a b} {
        lappend sources {*}[get_cells -quiet u_datapath.u_$unit.operand_${side}_q*]
    }
}
set faults {}
if {[llength $sources] == 0} {
    error "loop_report: no ALU operand register found"
}
set period [get_property [get_clocks clk] period]

set rows {}
set worst {slow 1e30 fast 1e30}
foreach unit {alu0 alu1 mul0 mul1 div} {
    foreach side {a b} {
        set target_name u_datapath.u_$unit.operand_${side}_q
        set targets [get_cells -quiet $target_name*]
        if {[llength $targets] == 0} {
            lappend faults "$target_name: no such register"
            continue
        }
        set row [list $target_name [llength $targets]]
        foreach corner {slow fast} {
            set ends [find_timing_paths -from $sources -to $targets -path_delay max -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1]
            set reached {}
            set slack 1e30
            foreach end $ends {
                set pin [get_full_name [[$end path] pin]]
                if {[$end is_path_delay] || [$end path_group_name] ne "clk"
                    || abs([$end target_clk_time] - $period * 1e-9) > 1e-12} {
                    lappend faults "$pin: the loop path is under an exception"
                }
                dict set reached [get_full_name [[[$end vertex] pin] instance]] 1
                set slack [expr {min($slack, [$end slack] * 1e9)}]
            }
            if {[dict size $reached] < [llength $targets]} {
                lappend faults [format "%s: %d of %d bits have no loop path at the %s corner" \
                    $target_name [expr {[llength $targets] - [dict size $reached]}] [llength $targets] $corner]
            }
            lappend row $slack
            dict set worst $corner [expr {min([dict get $worst $corner], $slack)}]
        }
        lappend rows $row
    }
}

# Report
set lines {}
lappend lines "Bypass loop of alc_cluster, worst setup slack in ns, parasitics $parasitics, clocks $clocks"
lappend lines [format "Sources: %d operand register bits of u_alu0 and u_alu1, clock period %.2f ns" [llength $sources] $period]
lappend lines ""
lappend lines [format "%-32s %5s %9s %9s" "Endpoint registers" "bits" "slow" "fast"]
foreach row $rows {
    lassign $row name bits slow fast
    lappend lines [format "%-32s %5d %9.3f %9.3f" $name $bits $slow $fast]
}
lappend lines [format "%-32s %5s %9.3f %9.3f" "worst" "" [dict get $worst slow] [dict get $worst fast]]
set text [join $lines \n]
puts $text

set channel [open $report_file w]
puts $channel $text
close $channel
report_checks -from $sources -to [get_cells {u_datapath.u_*.operand_a_q* u_datapath.u_*.operand_b_q*}] -corner slow \
    -fields {fanout capacitance slew} -digits 3 >> $report_file

if {[llength $faults]} {
    foreach fault $faults { puts "loop_report: $fault" }
    error "loop_report: [llength $faults] faults"
}
