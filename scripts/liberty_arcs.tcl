# ----------------------------------------------------------------------------
# liberty_arcs.tcl  Port arcs of the layout or its model at one corner
# ----------------------------------------------------------------------------

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "liberty_arcs: $name is not set"
    }
    return $::env($name)
}

foreach lib [required ARCS_LIBS] {
    read_liberty $lib
}

# ============================================================================
# Subject
# ============================================================================
# The model is timed as an instance in a wrapper of the same ports, so that
# its pin loads and tables are read as a chip would read them.
set subject [required ARCS_SUBJECT]
if {$subject eq "layout"} {
    read_db [required ARCS_ODB]
    read_spef [required ARCS_SPEF]
} elseif {$subject eq "model"} {
    read_liberty [required ARCS_MODEL]
    read_lef [required TECH_LEF]
    read_lef [required SC_LEF]
    read_lef [required ARCS_LEF]
    set design [required DESIGN]

    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "liberty_arcs: [required ARCS_LEF] has no macro $design"
    }
    set widths {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        if {![regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
            set bit -1
        }
        if {![dict exists $widths $name] || [dict get $widths $name] <= $bit} {
            dict set widths $name [expr {$bit + 1}]
        }
        dict set directions $name [string tolower [$mterm getIoType]]
    }

    set wrapper [required ARCS_WRAPPER]
    set channel [open $wrapper w]
    puts $channel "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $channel "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
    puts $channel "  $design block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${design}_wrapper
} else {
    error "liberty_arcs: unknown subject $subject"
}

# ============================================================================
# Clocks and port environment
# ============================================================================
# Bare clocks without uncertainty and zero port delays, so that each slack
# turns straight into an arc. Every input, the clocks included, gets the
# driver that sign-off puts on it, and every output its load.
set period 100.0
set clocks {clk clk_ring}
foreach clock $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell [required ARCS_DRIVER] -pin X [all_inputs]
set_load [required ARCS_LOAD] [all_outputs]

set inputs  [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
foreach clock $clocks {
    set_input_delay  0 -clock $clock -add_delay [get_ports $inputs]
    set_output_delay 0 -clock $clock -add_delay [get_ports $outputs]
}

# Reset hold exceptions and the derates of the constraints, with the files
# that they source from constraints/
proc sdc_lines {file} {
    set channel [open $file]
    set lines {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^source (constraints/\S+)$} $line -> sourced]} {
            lappend lines {*}[sdc_lines $sourced]
        } else {
            lappend lines $line
        }
    }
    close $channel
    return $lines
}

set derates {}
foreach line [sdc_lines [required SDC_FILE]] {
    if {[string match "set_false_path -hold -from \\\[get_ports *" $line]} {
        eval $line
    } elseif {[string match "set_timing_derate *" $line]} {
        lappend derates $line
    }
}
if {[llength $derates] == 0} {
    error "liberty_arcs: [required SDC_FILE] sets no derate"
}

# ============================================================================
# Arcs
# ============================================================================
proc arc_line {kind port clock args} {
    set side [expr {$kind in {clock_to_output setup} ? "max" : "min"}]
    set path [lindex [find_timing_paths {*}$args -path_delay $side] 0]
    if {$path eq ""} {
        return {}
    }
    set slack [expr {[$path slack] * 1e9}]
    switch $kind {
        clock_to_output     { set value [expr {$::period - $slack}] }
        clock_to_output_min { set value $slack }
        setup               { set value [expr {$::period - $slack}] }
        hold                { set value [expr {-$slack}] }
    }
    return [list [format "%-20s %-16s %-9s %10.5f" $kind $port $clock $value]]
}

# Clock to output without derate, as the model gives its delay arcs
set lines {}
foreach port $outputs {
    foreach clock $clocks {
        foreach kind {clock_to_output clock_to_output_min} {
            lappend lines {*}[arc_line $kind $port $clock -from [get_clocks $clock] -to [get_ports $port]]
        }
    }
}

# Setup and hold under the derates, which the model's checks already hold
foreach line $derates {
    eval $line
}
foreach port $inputs {
    foreach clock $clocks {
        foreach kind {setup hold} {
            lappend lines {*}[arc_line $kind $port $clock -from [get_ports $port] -to [get_clocks $clock]]
        }
    }
}
if {[llength $lines] == 0} {
    error "liberty_arcs: no arc found"
}

# Clock edge at each clock pin, for the record
foreach clock $clocks {
    set pin [expr {$subject eq "model" ? [get_pins block/$clock] : [get_ports $clock]}]
    puts [format "liberty_arcs: %-8s pin slew %.4f ns" $clock [get_property $pin slew_max_rise]]
}

set channel [open [required ARCS_FILE] w]
puts $channel [join $lines \n]
close $channel
puts "liberty_arcs: [llength $lines] arcs of the $subject"
