# ----------------------------------------------------------------------------
# checks.tcl  Checks that stop the flow on a broken layout
# ----------------------------------------------------------------------------

# Macros inside the core, on the grid, apart, pins facing their pair's channel
proc check_macros {} {
    global macro_cell macro_channel_min macro_channel_max macro_arrangement
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set pairs {u_ibuf u_obuf u_spad}
    if {$macro_arrangement ne "stacked"} {
        set pairs {u_ibuf u_obuf}
        foreach name {u_spad0.u_macro u_spad1.u_macro} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "$name is missing"
            } elseif {[pin_edge $inst] ne "south"} {
                lappend faults "$name does not turn its pins to the core"
            }
        }
    }
    foreach pair $pairs {
        set lower [$block findInst ${pair}0.u_macro]
        set upper [$block findInst ${pair}1.u_macro]
        if {$lower eq "NULL" || $upper eq "NULL"} {
            lappend faults "pair $pair is incomplete"
            continue
        }
        set channel [expr {double([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / $dbu}]
        if {$channel < $macro_channel_min || $channel > $macro_channel_max} {
            lappend faults [format "pair %s has a channel of %.2f um" $pair $channel]
        }
        if {[pin_edge $lower] ne "north"} {
            lappend faults "${pair}0.u_macro does not turn its pins to the channel"
        }
        if {[pin_edge $upper] ne "south"} {
            lappend faults "${pair}1.u_macro does not turn its pins to the channel"
        }
    }

    if {[llength $faults]} {
        foreach fault $faults { puts "check_macros: $fault" }
        error "check_macros: [llength $faults] faults"
    }
    puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Edge of a placed macro that holds its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$sum / $count > $middle} {
        return north
    }
    return south
}

# Every supply pin of every instance on a supply net
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        foreach pin [lrange $open 0 19] { puts "check_supply_pins: $pin is not on a supply net" }
        error "check_supply_pins: [llength $open] supply pins unconnected"
    }
    puts "check_supply_pins: all supply pins connected"
}

# Every endpoint timed, every input but the asynchronous ones with a delay.
# A synchronizer that samples an asynchronous input is timed by that input's
# set_max_delay alone, which check_setup does not count, so such an endpoint
# passes when a max-delay path from the input reaches it.
proc check_constraints {} {
    global async_inputs
    with_output_to_variable report {
        check_setup -verbose -no_output_delay -multiple_clock -no_clock \
            -loops -generated_clocks -clock_gating
    }
    with_output_to_variable endpoints {check_setup -verbose -unconstrained_endpoints}
    set untimed {}
    foreach line [split $endpoints \n] {
        if {![string match "  *" $line]} continue
        set pin [string trim $line]
        set paths [find_timing_paths -from [get_ports $async_inputs] -to [get_pins $pin] -path_delay max]
        if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
            lappend untimed $pin
        } else {
            puts "check_constraints: $pin timed by the set_max_delay of an asynchronous input"
        }
    }
    if {[llength $untimed]} {
        append report "unconstrained endpoints:\n  [join $untimed "\n  "]\n"
    }
    with_output_to_variable inputs {check_setup -verbose -no_input_delay}
    set missing {}
    foreach line [split $inputs \n] {
        set port [string trim $line]
        if {[string match "  *" $line] && $port ni $async_inputs} {
            lappend missing $port
        }
    }
    if {[string trim $report] ne "" || [llength $missing]} {
        puts $report
        if {[llength $missing]} {
            puts "check_constraints: inputs without a delay: $missing"
        }
        error "check_constraints: the constraints leave paths untimed"
    }
    puts "check_constraints: every endpoint and input timed"
}

# Worst and total slack by corner, into the stage's report
proc report_stage_timing {stage} {
    global flow_results
    set file $flow_results/reports/${stage}_timing.txt
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-5s setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    set text [join $lines \n]
    puts $text
    set channel [open $file w]
    puts $channel $text
    close $channel
    report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $file
    report_checks -path_delay max -corner slow -fields {fanout capacitance slew} >> $file
}

# Worst hold slack at each SRAM's inputs by corner, into the stage's report
proc report_sram_hold {stage} {
    global flow_results macro_cell
    set lines [list [format "%-16s %-5s %9s %7s %7s" SRAM corner "hold wns" inputs failing]]
    foreach sram [sram_cells] {
        set inputs [get_pins -of_objects $sram -filter "direction == input"]
        foreach corner {slow fast} {
            set worst 1e30
            set timed 0
            set failing 0
            foreach end [find_timing_paths -to $inputs -path_delay min -corner $corner \
                    -group_path_count 1000 -endpoint_path_count 1] {
                set slack [expr {[$end slack] * 1e9}]
                set worst [expr {min($worst, $slack)}]
                incr timed
                if {$slack < 0} {
                    incr failing
                }
            }
            lappend lines [format "%-16s %-5s %9.3f %7d %7d" [get_full_name $sram] $corner $worst $timed $failing]
        }
    }
    set text [join $lines \n]
    puts $text
    set channel [open $flow_results/reports/${stage}_sram_hold.txt w]
    puts $channel $text
    close $channel
}
