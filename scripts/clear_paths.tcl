# ----------------------------------------------------------------------------
# clear_paths.tcl  Reset clears timed through to the SRAM inputs
# ----------------------------------------------------------------------------

source scripts/timing_session.tcl
set report_file [required REPORT_FILE]

# SRAM inputs by role. The scratchpads keep their contents through a compute
# reset. The stream banks are emptied by it, so their SRAMs may take any
# access in its cycles and are reported only.
set enable_pins {}
set data_pins {}
set stream_pins {}
foreach macro [get_cells -hierarchical *u_macro] {
    set scratchpad [string match *u_spad* [get_full_name $macro]]
    foreach pattern {A_MEN A_WEN A_REN A_ADDR* A_DIN* A_BM*} {
        set pins [get_pins -of_objects $macro -filter "name =~ $pattern"]
        if {!$scratchpad} {
            lappend stream_pins {*}$pins
        } elseif {$pattern in {A_MEN A_WEN A_REN}} {
            lappend enable_pins {*}$pins
        } else {
            lappend data_pins {*}$pins
        }
    }
}
set sram_pins [concat $enable_pins $data_pins]
set reset_pins [get_pins -hierarchical */RESET_B]
set clocked_sync [get_cells -hierarchical *u_compute_clocked_sync.second_q*]
if {[llength $enable_pins] != 2 * 3 || [llength $data_pins] != 2 * 72 || [llength $stream_pins] != 4 * 75
    || [llength $reset_pins] == 0
    || [llength $clocked_sync] != 1} {
    error "clear_paths: [llength $enable_pins] scratchpad enables, [llength $data_pins] other scratchpad inputs,\
           [llength $stream_pins] stream SRAM inputs, [llength $reset_pins] reset pins,\
           [llength $clocked_sync] clocked synchronizers"
}
set launch [get_pins -of_objects $clocked_sync -filter "name == CLK"]
set period [get_property [get_clocks clk] period]

set faults {}
set lines {}
lappend lines "Clear paths of [file tail [required TIMING_DEF]], parasitics $parasitics, clocks $clocks"
lappend lines [format "Clock clk %.2f ns, %d scratchpad enables, %d other scratchpad inputs, %d stream SRAM inputs, %d reset pins" \
    $period [llength $enable_pins] [llength $data_pins] [llength $stream_pins] [llength $reset_pins]]

# Worst slack of one check over a set of paths, as a report line. The
# worst slack is returned, or an empty string when no path has the check.
proc worst_check {label corner side args} {
    upvar lines lines faults faults
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths {*}$args -path_delay $side -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1]
    set count 0
    set worst 1e30
    foreach path $paths {
        if {![$path is_check] || ![string match *$check [$path check_role]]} continue
        incr count
        set worst [expr {min($worst, [$path slack] * 1e9)}]
    }
    if {$count == 0} {
        lappend faults "$label: no $check check at the $corner corner"
        lappend lines [format "%-46s %-6s %-6s %6s %9s" $label $corner $check 0 -]
        return ""
    }
    lappend lines [format "%-46s %-6s %-6s %6d %9.3f" $label $corner $check $count $worst]
    return $worst
}

# ============================================================================
# Clocked compute reset in func
# ============================================================================
# The clear leaves the clocked synchronizer at a clk edge. The same net gates
# every SRAM enable, a plain path that must settle before the next edge, which
# the SRAM then ignores.
lappend lines ""
lappend lines [format "%-46s %-6s %-6s %6s %9s" "clocked reset, plain paths" corner check ends worst]
foreach corner {slow fast} {
    foreach side {max min} {
        set worst [worst_check "to the scratchpad enables" $corner $side -from $launch -to $enable_pins]
        if {$worst ne "" && $worst < 0} {
            lappend faults "clocked reset to the scratchpad enables: slack [format %.3f $worst] ns at the $corner corner"
        }
    }
}

# The timer stops at an asynchronous clear unless its clear-to-output arcs
# are enabled, so a register that another register clears starts no path.
# Through them the clear reaches every SRAM input, which must hold past the
# launching edge. A change of an enable after it is masked by the gate, and
# the address, data and mask, which the disabled scratchpad ignores at the
# next edge, must settle by the edge after (the testbench asserts that every
# SRAM is disabled there).
set sta_preset_clear_arcs_enabled 1
set_multicycle_path -setup 2 -from $launch -through $reset_pins -to $data_pins
set_multicycle_path -hold 1 -from $launch -through $reset_pins -to $data_pins

lappend lines ""
lappend lines [format "%-46s %-6s %-6s %6s %9s" "clocked reset through the clears" corner check ends worst]
foreach {label ends judged} [list "to the scratchpad enables, masked" $enable_pins min \
                                 "to the other scratchpad inputs" $data_pins {max min} \
                                 "to the stream SRAM inputs" $stream_pins {}] {
    foreach corner {slow fast} {
        foreach side {max min} {
            set text [expr {$side eq "max" && $ends eq $data_pins ? "$label, second edge" : $label}]
            set worst [worst_check $text $corner $side -from $launch -through $reset_pins -to $ends]
            if {$side in $judged && $worst ne "" && $worst < 0} {
                lappend faults "clocked reset $text: slack [format %.3f $worst] ns at the $corner corner"
            }
        }
    }
}

# ============================================================================
# Ring reset in func
# ============================================================================
# The ring's clocked form starts two clk_ring edges after the form asserted
# at once clears the late synchronizer's first stage. rst_ring_n must lead a
# clk_ring edge by the recovery of that stage, so that the clocked form is
# asserted an edge before both forms are released.
set late_stage [get_cells -hierarchical *u_ring_late_sync.first_q*]
if {[llength $late_stage] != 1} {
    error "clear_paths: [llength $late_stage] late synchronizer first stages"
}
unset_path_exceptions -from [get_ports rst_ring_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
set ring_period [get_property [get_clocks clk_ring] period]
lappend lines ""
lappend lines [format "%-46s %-6s %-6s %6s %9s" "ring reset, the pin falling at a clk_ring edge" corner check ends worst]
set lead 0.0
foreach corner {slow fast} {
    set paths [find_timing_paths -from [get_ports rst_ring_n] \
        -to [get_pins -of_objects $late_stage -filter "name == RESET_B"] -path_delay max -corner $corner]
    set slack ""
    foreach path $paths {
        if {[$path is_check] && [$path check_role] eq "recovery"} {
            set slack [expr {[$path slack] * 1e9}]
        }
    }
    if {$slack eq ""} {
        lappend faults "rst_ring_n: no recovery check at the late synchronizer at the $corner corner"
        continue
    }
    lappend lines [format "%-46s %-6s %-6s %6d %9.3f" "to the late synchronizer's clear" $corner recovery 1 $slack]
    set lead [expr {max($lead, $ring_period - $slack)}]
}
lappend lines [format "rst_ring_n must fall %.3f ns or more before a rising clk_ring edge that it stays low over" $lead]

# The form asserted at once must still be held at that edge, or it ends with
# the clocked form and the ring's registers are never cleared. rst_ring_n
# must trail the edge by the removal of the first stage of its synchronizer.
set ring_stage [get_cells -hierarchical *u_ring_sync.first_q*]
if {[llength $ring_stage] != 1} {
    error "clear_paths: [llength $ring_stage] ring synchronizer first stages"
}
set lag 0.0
foreach corner {slow fast} {
    set paths [find_timing_paths -from [get_ports rst_ring_n] \
        -to [get_pins -of_objects $ring_stage -filter "name == RESET_B"] -path_delay min -corner $corner]
    set slack ""
    foreach path $paths {
        if {[$path is_check] && [$path check_role] eq "removal"} {
            set slack [expr {[$path slack] * 1e9}]
        }
    }
    if {$slack eq ""} {
        lappend faults "rst_ring_n: no removal check at the ring synchronizer at the $corner corner"
        continue
    }
    lappend lines [format "%-46s %-6s %-6s %6d %9.3f" "to the ring synchronizer's clear" $corner removal 1 $slack]
    set lag [expr {max($lag, -$slack)}]
}
lappend lines [format "rst_ring_n must rise %.3f ns or more after that edge" $lag]
set_false_path -hold -from [get_ports rst_ring_n]

set channel [open $report_file w]
puts $channel [join $lines \n]
report_checks -from $launch -through $reset_pins -to $sram_pins -path_delay max -corner slow \
    -format full_clock_expanded -digits 3 >> $report_file
report_checks -from $launch -through $reset_pins -to $sram_pins -path_delay min -corner fast \
    -format full_clock_expanded -digits 3 >> $report_file
close $channel
set text [join $lines \n]

# ============================================================================
# Resets in test mode
# ============================================================================
# The synchronizers are bypassed, so each pin clears its registers at once.
# With the pin timed from a clk edge at the port, the hold slack gives the
# earliest fall after an edge and the setup slack the latest. Every SRAM
# input and every input of the settings load must hold past the edge, through
# the clears too. By the next edge a compute reset must have disabled the
# SRAMs and a ring reset must have turned the load to the defaults and the
# flag clears off, on plain paths that mask what the clears change.
set_case_analysis 1 [get_ports test_mode]

set ring_ends {}
foreach pattern {*u_settings.settings_q* *u_flags.flags_q*} {
    lappend ring_ends {*}[get_pins -of_objects [get_cells -hierarchical $pattern] -filter "name == D"]
}
lappend ring_ends {*}[get_pins -of_objects [get_cells -hierarchical *u_settings.u_gate*] -filter "name == GATE"]

set lines {}
lappend lines ""
lappend lines [format "%-46s %-6s %-6s %6s %9s" "test mode, the pin falling at a clk edge" corner check ends worst]
foreach {pin late_ends early_ends} [list rst_n $enable_pins $sram_pins rst_ring_n $ring_ends $ring_ends] {
    unset_path_exceptions -from [get_ports $pin]
    set_input_delay 0.0 -clock clk [get_ports $pin]
    set earliest 0.0
    set latest 1e30
    foreach corner {slow fast} {
        set sta_preset_clear_arcs_enabled 0
        set worst [worst_check "$pin to the late ends, plain paths" $corner max -from [get_ports $pin] -to $late_ends]
        if {$worst ne ""} {
            set latest [expr {min($latest, $worst)}]
        }
        set sta_preset_clear_arcs_enabled 1
        set worst [worst_check "$pin to the early ends" $corner min -from [get_ports $pin] -to $early_ends]
        if {$worst ne ""} {
            set earliest [expr {max($earliest, -$worst)}]
        }
    }
    if {$latest == 1e30} {
        lappend lines "$pin has no path that ends its window"
    } else {
        lappend lines [format "%s may fall from %.3f ns after a rising clk edge to %.3f ns before the next" \
            $pin $earliest [expr {$period - $latest}]]
    }
    if {$earliest >= $latest} {
        lappend faults "$pin in test mode: no window in the clk period"
    }
}

set text "$text\n[join $lines \n]"
puts $text
set channel [open $report_file a]
puts $channel [join $lines \n]
close $channel

if {[llength $faults]} {
    foreach fault $faults { puts "clear_paths: $fault" }
    error "clear_paths: [llength $faults] faults"
}
