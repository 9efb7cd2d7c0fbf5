# ----------------------------------------------------------------------------
# clock_trace.tcl  Clock arrivals and the path of the latest branch
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::env(CLOCKS_PROPAGATED) 1
source scripts/timing_session.tcl
set report_file [required REPORT_FILE]
set window 0.02
if {[info exists ::env(TRACE_WINDOW)] && $::env(TRACE_WINDOW) ne ""} {
    set window $::env(TRACE_WINDOW)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}

# Latency at a pin at the slow corner, midway between early and late
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Centre of a pin, instance/pin or a port name, in um
proc pin_centre {name} {
    global block dbu
    if {[regexp {^(.*)/([^/]+)$} $name -> instance terminal]} {
        set box [[[$block findInst $instance] findITerm $terminal] getBBox]
    } else {
        set box [[$block findBTerm $name] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc manhattan {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# ============================================================================
# Routing of a net from the DEF
# ============================================================================
set def_channel [open [required TIMING_DEF]]
set def_text [read $def_channel]
close $def_channel
set def_nets [string first "\nNETS " $def_text]

# Wire length by layer in um and the via count, or "unrouted"
proc def_routing {net_name} {
    global def_text def_nets dbu
    set start [string first "\n    - $net_name " $def_text $def_nets]
    if {$start < 0} { return unrouted }
    set end [string first ";\n" $def_text $start]
    set body [string range $def_text $start $end]
    set routed [string first "+ ROUTED" $body]
    if {$routed < 0} { return unrouted }
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} [string range $body [expr {$routed + 8}] end]]]
    set lengths {}
    set vias 0
    set layer ""
    set last ""
    for {set index 0} {$index < [llength $tokens]} {incr index} {
        set token [lindex $tokens $index]
        switch -- $token {
            NEW { set layer [lindex $tokens [incr index]]; set last "" }
            RECT { incr index 5 }
            ( {
                set x [lindex $tokens [incr index]]
                set y [lindex $tokens [incr index]]
                while {[lindex $tokens $index] ne ")"} { incr index }
                if {$x eq "*"} { set x [lindex $last 0] }
                if {$y eq "*"} { set y [lindex $last 1] }
                if {$last ne ""} {
                    dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                }
                set last [list $x $y]
            }
            ";" - ")" {}
            default {
                if {$layer eq ""} { set layer $token } else { incr vias }
            }
        }
    }
    set text {}
    dict for {name length} $lengths {
        if {$length > 0} { lappend text [format "%s %.0f" $name [expr {double($length) / $dbu}]] }
    }
    list [expr {double([tcl::mathop::+ 0 {*}[dict values $lengths]]) / $dbu}] [join $text ", "] $vias
}

# Load capacitance of a net in fF, from the timer's own report
proc net_load {net_name} {
    with_output_to_variable text {report_net -digits 5 $net_name}
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} { return 0 }
    if {$high eq ""} { set high $low }
    expr {$high * 1000}
}

# ============================================================================
# Arrivals of every register of clk
# ============================================================================
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk]] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set arrival [slow_arrival $pin]
    if {$arrival eq ""} continue
    lappend arrivals [list [get_full_name $pin] $arrival]
}
set arrivals [lsort -real -index 1 $arrivals]
set count [llength $arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]
set mean [expr {[tcl::mathop::+ {*}[lmap row $arrivals { lindex $row 1 }]] / $count}]

lappend lines "Clock clk of alc_cluster, slow corner, parasitics $parasitics"
lappend lines [format "Registers %d, arrival %.3f to %.3f ns, mean %.3f, spread %.3f ns" \
    $count $earliest $latest $mean [expr {$latest - $earliest}]]
lappend lines ""

if {[info exists ::env(TRACE_ARRIVALS)] && $::env(TRACE_ARRIVALS) ne ""} {
    set channel [open $::env(TRACE_ARRIVALS) w]
    foreach row $arrivals { puts $channel [format "%s\t%.4f" {*}$row] }
    close $channel
}

# Arrivals by 20 ps bin
lappend lines [format "%-12s %9s" "Arrival ns" "registers"]
set bins {}
foreach row $arrivals {
    dict incr bins [format "%.2f" [expr {floor([lindex $row 1] / 0.02) * 0.02}]]
}
dict for {bin number} $bins {
    lappend lines [format "%-12s %9d" $bin $number]
}
lappend lines ""

# ============================================================================
# Latest group, by register name and leaf
# ============================================================================
set group {}
foreach row $arrivals {
    if {[lindex $row 1] < $latest - $window} continue
    lappend group $row
}
set names {}
foreach row $group {
    lassign $row pin arrival
    set leaf [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
    regsub {\$.*} $pin {} name
    regsub -all {\[[0-9]+\]} $name {[]} name
    dict lappend names [list $name $leaf] $arrival
}
lappend lines [format "Latest group: %d registers within %.3f ns of the latest" [llength $group] $window]
lappend lines [format "%-44s %5s %-22s %7s %7s" Registers bits Leaf from to]
dict for {key values} $names {
    lassign $key name leaf
    lappend lines [format "%-44s %5d %-22s %7.3f %7.3f" $name [llength $values] $leaf \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lappend lines ""

# ============================================================================
# Clock path of one register, from the port
# ============================================================================
set target [lindex $group end 0]
if {[info exists ::env(TRACE_REGISTER)] && $::env(TRACE_REGISTER) ne ""} {
    set target [get_full_name [get_pins $::env(TRACE_REGISTER)]]
}

# Walk up from the register: each step is one net, from its driver to the
# pin on the way down
set stages {}
set sink [get_pins $target]
while {1} {
    set net [get_nets -of_objects $sink]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        set driver [get_ports -of_objects $net]
        set stages [linsert $stages 0 [list $net $driver $sink]]
        break
    }
    set stages [linsert $stages 0 [list $net $driver $sink]]
    set instance [get_cells -of_objects $driver]
    set input [get_pins -quiet [get_full_name $instance]/CLK]
    if {$input eq ""} {
        set input [get_pins [get_full_name $instance]/A]
    }
    set sink $input
}

lappend lines "Clock path of $target at the slow corner (slew at the sink, delays of the driving cell and the wire)"
lappend lines [format "%-22s %-14s %-16s %-20s %3s %6s %6s %6s %-34s %4s %5s %5s %5s %6s" \
    Driver Cell Location Net Fan Load Direct Routed Layers Vias Slew Cell Wire Sink]
lappend lines [format "%-22s %-14s %-16s %-20s %3s %6s %6s %6s %-34s %4s %5s %5s %5s %6s" \
    "" "" um "" "" fF um um um "" ps ps ps ns]
set previous 0.0
foreach stage $stages {
    lassign $stage net driver sink
    set net_name [get_full_name $net]
    set driver_name [get_full_name $driver]
    set sink_name [get_full_name $sink]
    if {[get_ports -quiet $driver_name] ne ""} {
        set cell port
        set launch 0.0
    } else {
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        set launch [slow_arrival $driver]
    }
    set arrival [slow_arrival $sink]
    set from [pin_centre $driver_name]
    set routing [def_routing $net_name]
    if {$routing eq "unrouted"} {
        set routing [list 0 unrouted 0]
    }
    lassign $routing routed layers vias
    set fanout [expr {[llength [get_pins -of_objects $net]] - ($cell eq "port" ? 0 : 1)}]
    lappend lines [format "%-22s %-14s %-16s %-20s %3d %6.1f %6.0f %6.0f %-34s %4d %5.0f %5.0f %5.0f %6.3f" \
        [regsub {/[^/]+$} $driver_name {}] $cell [format "%.0f,%.0f" {*}$from] $net_name $fanout \
        [net_load $net_name] [manhattan $from [pin_centre $sink_name]] $routed $layers $vias \
        [expr {[get_property $sink slew_max] * 1000}] [expr {($launch - $previous) * 1000}] \
        [expr {($arrival - $launch) * 1000}] $arrival]
    set previous $arrival

    # SRAM clocks on the same net
    foreach other [get_pins -of_objects $net -filter "direction == input"] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $other]] getMaster]
        if {![$master isBlock]} continue
        set master [$master getName]
        set other_name [get_full_name $other]
        lappend lines [format "%-22s %-14s %-16s %-20s %3s %6s %6.0f %6s %-34s %4s %5.0f %5s %5s %6.3f" \
            "  also [regsub {/[^/]+$} $other_name {}]" $master [format "%.0f,%.0f" {*}[pin_centre $other_name]] \
            "" "" "" [manhattan $from [pin_centre $other_name]] "" "" "" \
            [expr {[get_property $other slew_max] * 1000}] "" "" [slow_arrival $other]]
    }
}
lappend lines ""

# ============================================================================
# SRAM clock taps
# ============================================================================
lappend lines "SRAM clock taps (direct length to the SRAM, routed length of the whole tap net)"
lappend lines [format "%-16s %-20s %-14s %3s %6s %6s %6s %-34s %5s %7s" SRAM Tap Cell Fan Load Direct Routed Layers Slew Arrival]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        lappend sram_clocks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
}
foreach pin $sram_clocks {
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set routing [def_routing $net_name]
    if {$routing eq "unrouted"} {
        set routing [list 0 unrouted 0]
    }
    lassign $routing routed layers
    lappend lines [format "%-16s %-20s %-14s %3d %6.1f %6.0f %6.0f %-34s %5.0f %7.3f" \
        [get_full_name [get_cells -of_objects $pin]] $net_name [get_property [get_cells -of_objects $driver] ref_name] \
        [expr {[llength [get_pins -of_objects $net]] - 1}] [net_load $net_name] \
        [manhattan [pin_centre [get_full_name $driver]] [pin_centre [get_full_name $pin]]] $routed $layers \
        [expr {[get_property $pin slew_max] * 1000}] [slow_arrival $pin]]
}

# Report
set text [join $lines \n]
puts $text
set channel [open $report_file w]
puts $channel $text
close $channel
