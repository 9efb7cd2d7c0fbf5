# ----------------------------------------------------------------------------
# liberty_arcs.tcl  Port arcs of the extracted layout at one corner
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
read_db [required ARCS_ODB]
read_spef [required ARCS_SPEF]

# Bare constraints: no uncertainty, no driving cell and zero port delays, so
# that each slack turns straight into the arc that the model must give at an
# input slew of 0 and the load below
set period 100.0
create_clock -name clk      -period $period [get_ports clk]
create_clock -name clk_ring -period $period [get_ports clk_ring]
set_propagated_clock [all_clocks]
set_load [required ARCS_LOAD] [all_outputs]

set ports [required ARCS_PORTS]
foreach {clock input output} $ports {
    set_input_delay  0 -clock $clock [get_ports $input]
    set_output_delay 0 -clock $clock [get_ports $output]
}

proc worst_path {side args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $side] 0]
    if {$path eq ""} {
        error "liberty_arcs: no $side path $args"
    }
    return $path
}

proc arc_line {kind port clock value} {
    format "%-20s %-14s %-9s %10.5f" $kind $port $clock $value
}

# Clock to output, without derate, as the model gives its delay arcs
set lines {}
foreach {clock input output} $ports {
    set late  [worst_path max -to [get_ports $output]]
    set early [worst_path min -to [get_ports $output]]
    lappend lines [arc_line clock_to_output     $output $clock [expr {$period - [$late slack] * 1e9}]]
    lappend lines [arc_line clock_to_output_min $output $clock [expr {[$early slack] * 1e9}]]
}

# Setup and hold under the layout's own derates, which the model's checks hold
set derates 0
set channel [open [required SDC_FILE]]
foreach line [split [read $channel] \n] {
    if {[string match "set_timing_derate *" $line]} {
        eval $line
        incr derates
    }
}
close $channel
if {$derates == 0} {
    error "liberty_arcs: [required SDC_FILE] sets no derate"
}
foreach {clock input output} $ports {
    set setup [worst_path max -from [get_ports $input]]
    set hold  [worst_path min -from [get_ports $input]]
    lappend lines [arc_line setup $input $clock [expr {$period - [$setup slack] * 1e9}]]
    lappend lines [arc_line hold  $input $clock [expr {-[$hold slack] * 1e9}]]
}

set channel [open [required ARCS_FILE] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
