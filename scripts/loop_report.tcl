# ----------------------------------------------------------------------------
# loop_report.tcl  Worst slack of the ALU bypass loop, both corners
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
source scripts/timing_session.tcl
set report_file [required REPORT_FILE]
set period [get_property [get_clocks clk] period]
set faults {}

proc group_name {name} {
    regsub {\$_\w+$} $name "" name
    regsub {\[[0-9]+\]$} $name "" name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

# Endpoints
# The loop ends at the data pin of every operand register of every unit. The
# scan pins are left out: scan_en is held at 0 in function mode, and the chain
# is timed by the timing report.
set endpoint_cells [get_cells -quiet {u_datapath.u_*.operand_a_q* u_datapath.u_*.operand_b_q*}]
if {[llength $endpoint_cells] == 0} {
    error "loop_report: no operand register found"
}
set data_pins [get_pins -of_objects $endpoint_cells -filter "name == D"]
if {[llength $data_pins] != [llength $endpoint_cells]} {
    error "loop_report: [expr {[llength $endpoint_cells] - [llength $data_pins]}] operand registers without a D pin"
}
set endpoint_bits {}
foreach cell $endpoint_cells {
    dict lappend endpoint_bits [group_name [get_full_name $cell]] $cell
}

# Launch registers
# Every register with a path into an operand register launches into the loop,
# found on the timing graph rather than by name. Besides the ALU fields, which
# reach the result bus and the bypass select, this takes the issue word (read
# specifiers) and the register-file entries, whose read mux ends in the same
# AND-OR gate as the result bus. The worst figure is taken over all of them.
set launch {}
set launch_object {}
foreach start [get_fanin -to $data_pins -startpoints_only] {
    if {![get_property $start is_port]} {
        set start [get_property $start instance]
    }
    set name [get_full_name $start]
    dict set launch $name [group_name $name]
    dict set launch_object $name $start
}
if {[dict size $launch] == 0} {
    error "loop_report: no register launches into the operand registers"
}

# The kind only labels a group by the instance that owns it
proc group_kind {name} {
    switch -glob -- $name {
        u_datapath.u_alu*.*  { return ALU }
        u_datapath.u_rf_*.*  { return file }
        u_issue.*            { return issue }
        default              { return other }
    }
}

# The self-test leaves the groups named in LOOP_SELFTEST_DROP out of the
# sources, and the completeness check below must then fail
set dropped {}
if {[info exists ::env(LOOP_SELFTEST_DROP)]} {
    set dropped $::env(LOOP_SELFTEST_DROP)
}
set sources {}
dict for {name group} $launch {
    set keep 1
    foreach pattern $dropped {
        if {[string match $pattern $group]} { set keep 0 }
    }
    if {$keep} { lappend sources $name }
}
set source_objects [lmap name $sources {dict get $launch_object $name}]

# Exception check
# A loop path must be timed in one clk period. A multicycle or max-delay
# exception is a fault here, and a false path leaves its register without a
# path, which the completeness check below catches.
proc check_end {end} {
    global faults period
    if {[$end is_path_delay] || [$end path_group_name] ne "clk"
        || abs([$end target_clk_time] - $period * 1e-9) > 1e-12} {
        set fault "[get_full_name [[$end path] pin]]: the loop path is under an exception"
        if {$fault ni $faults} {
            lappend faults $fault
        }
    }
}

# Worst path from each launch register to each endpoint it reaches
set groups {}
set worst {slow {1e30 - -} fast {1e30 - -}}
set reached {}
foreach name $sources {
    set group [dict get $launch $name]
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create bits 0 slow {1e30 -} fast {1e30 -}]
    }
    set timed 1
    foreach corner {slow fast} {
        set ends [find_timing_paths -from [dict get $launch_object $name] -to $data_pins -path_delay max -corner $corner \
            -group_path_count [llength $data_pins] -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            set timed 0
            continue
        }
        foreach end $ends {
            check_end $end
            set slack [expr {[$end slack] * 1e9}]
            set target [group_name [get_full_name [[[$end vertex] pin] instance]]]
            if {$slack < [lindex [dict get $groups $group $corner] 0]} {
                dict set groups $group $corner [list $slack $target]
            }
            if {$slack < [lindex [dict get $worst $corner] 0]} {
                dict set worst $corner [list $slack $group $target]
            }
        }
    }
    if {$timed} {
        dict set groups $group bits [expr {[dict get $groups $group bits] + 1}]
        dict set reached $name 1
    }
}

# Completeness
# Every launch register found on the graph must be in the report with a path
# at both corners
set missing {}
dict for {name group} $launch {
    dict incr missing $group 0
    if {![dict exists $reached $name]} {
        dict incr missing $group
    }
}
dict for {group count} $missing {
    if {$count > 0} {
        set found [llength [lsearch -all -exact [dict values $launch] $group]]
        lappend faults "$group: $count of $found launch register bits are missing from the report"
    }
}

# Worst path into each endpoint register
set rows {}
set endpoint_worst {slow 1e30 fast 1e30}
foreach target_name [lsort [dict keys $endpoint_bits]] {
    set bits [llength [dict get $endpoint_bits $target_name]]
    set targets [get_pins -of_objects [dict get $endpoint_bits $target_name] -filter "name == D"]
    set row [list $target_name $bits]
    foreach corner {slow fast} {
        set ends [find_timing_paths -from $source_objects -to $targets -path_delay max -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1]
        set hit {}
        set slack 1e30
        foreach end $ends {
            check_end $end
            dict set hit [get_full_name [[[$end vertex] pin] instance]] 1
            set slack [expr {min($slack, [$end slack] * 1e9)}]
        }
        if {[dict size $hit] < $bits} {
            lappend faults [format "%s: %d of %d bits have no loop path at the %s corner" \
                $target_name [expr {$bits - [dict size $hit]}] $bits $corner]
        }
        lappend row $slack
        dict set endpoint_worst $corner [expr {min([dict get $endpoint_worst $corner], $slack)}]
    }
    lappend rows $row
}
foreach corner {slow fast} {
    if {abs([dict get $endpoint_worst $corner] - [lindex [dict get $worst $corner] 0]) > 0.0005} {
        lappend faults "the worst $corner slack differs between endpoints and launch registers"
    }
}

# Report
set lines {}
lappend lines "Bypass loop of alc_cluster, worst setup slack in ns, parasitics $parasitics, clocks $clocks"
lappend lines [format "Sources: %d launch register bits in %d groups, found on the timing graph, clock period %.2f ns" \
    [dict size $launch] [dict size $missing] $period]
lappend lines ""
lappend lines [format "%-42s %5s %9s %9s" "Endpoint registers" "bits" "slow" "fast"]
foreach row $rows {
    lassign $row name bits slow fast
    lappend lines [format "%-42s %5d %9.3f %9.3f" $name $bits $slow $fast]
}
lappend lines ""
lappend lines [format "%-42s %5s %9s %9s  %-6s %s" "Launch registers" "bits" "slow" "fast" "kind" "worst endpoint, slow"]
foreach group [lsort [dict keys $groups]] {
    set row [dict get $groups $group]
    lassign [dict get $row slow] slow target
    lappend lines [format "%-42s %5d %9.3f %9.3f  %-6s %s" $group [dict get $row bits] $slow \
        [lindex [dict get $row fast] 0] [group_kind $group] $target]
}
lassign [dict get $worst slow] slow group target
lappend lines [format "%-42s %5s %9.3f %9.3f  %-6s %s" "worst" "" $slow [lindex [dict get $worst fast] 0] \
    [group_kind $group] "$group to $target"]
set text [join $lines \n]
puts $text

set channel [open $report_file w]
puts $channel $text
close $channel
report_checks -from $source_objects -to $data_pins -corner slow \
    -fields {fanout capacitance slew} -digits 3 >> $report_file

if {[llength $faults]} {
    foreach fault $faults { puts "loop_report: $fault" }
    error "loop_report: [llength $faults] faults"
}
