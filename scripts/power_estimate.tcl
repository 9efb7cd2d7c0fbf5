# ----------------------------------------------------------------------------
# power_estimate.tcl  Typical-corner power from simulated pin activity
# ----------------------------------------------------------------------------

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power_estimate: $name is not set"
    }
    return $::env($name)
}

# Design and constraints
foreach lib [required LIBS_TYP] {
    read_liberty $lib
}
read_lef [required TECH_LEF]
read_lef [required SC_LEF]
foreach lef [required MACRO_LEFS] {
    read_lef $lef
}
read_def [required POWER_DEF]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [required SDC_FILE]
set_propagated_clock [all_clocks]

# Port environment of sign-off, stated here again so that an edit of the
# constraints cannot change the estimate unseen
set_load [required POWER_LOAD] [all_outputs]
set_driving_cell -lib_cell [required POWER_DRIVER] -pin X [all_inputs]

# Parasitics from extraction when given, else from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics $::env(POWER_SPEF)
} else {
    source [required RC_FILE]
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ============================================================================
# Activity
# ============================================================================
set out [required POWER_OUT]
set channel [open [required POWER_SIGNALS]]
set header [gets $channel]
if {![regexp {^# window_ns\t(\d+)\t(\d+)$} $header -> window_from window_to]} {
    error "power_estimate: [required POWER_SIGNALS] has no window line"
}
gets $channel
set simulated [dict create]
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name transitions per_second duty
    dict set simulated $name [list $per_second $duty]
}
close $channel

# Pins that share a density and duty take one command. The density is
# given per ns, the time unit of the libraries.
set groups [dict create]
set unannotated {}
set activity_channel [open $out/activity.tsv w]
puts $activity_channel "pin\ttransitions_per_s\tduty"
set pins [get_pins -of_objects [get_cells *]]
foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $simulated $name]} {
        lappend unannotated $name
        continue
    }
    lassign [dict get $simulated $name] per_second duty
    puts $activity_channel "$name\t$per_second\t$duty"
    dict lappend groups [list [expr {$per_second * 1e-9}] $duty] $pin
}
close $activity_channel
dict for {key members} $groups {
    lassign $key density duty
    set_power_activity -pins $members -density $density -duty $duty
}

foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[dict exists $simulated $name]} {
        lassign [dict get $simulated $name] per_second duty
        set_power_activity -input_ports $port -density [expr {$per_second * 1e-9}] -duty $duty
    }
}

set channel [open $out/unannotated.txt w]
puts -nonewline $channel [join $unannotated "\n"]
close $channel

set pin_count [llength $pins]
set annotated [expr {$pin_count - [llength $unannotated]}]
set fraction [expr {$pin_count ? double($annotated) / $pin_count : 0.0}]
set minimum [required POWER_MIN_ANNOTATED]
puts [format "power_estimate: %d of %d pins annotated (%.2f%%)" $annotated $pin_count [expr {100.0 * $fraction}]]
if {$fraction < $minimum} {
    error [format "power_estimate: %.2f%% of the pins annotated, below %.0f%% (see %s)" \
        [expr {100.0 * $fraction}] [expr {100.0 * $minimum}] $out/unannotated.txt]
}

# ============================================================================
# Power
# ============================================================================
# Instance report lines read internal, switching, leakage, total, name
set cells [get_cells *]
set reference [dict create]
foreach cell $cells {
    dict set reference [get_full_name $cell] [get_property $cell ref_name]
}
report_power -instances $cells -digits 8 > $out/instances.rpt
set channel [open $out/instances.rpt]
set instance_text [read $channel]
close $channel
file delete $out/instances.rpt
set channel [open $out/instances.tsv w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
foreach line [split $instance_text "\n"] {
    if {![regexp {^\s*([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+(\S+)$} $line \
            -> internal switching leakage total name]} {
        continue
    }
    # The report escapes brackets in a name, get_full_name does not
    set name [string map {\\ {}} $name]
    puts $channel "$name\t[dict get $reference $name]\t$internal\t$switching\t$leakage\t$total"
    incr rows
}
close $channel
if {$rows != [llength $cells]} {
    error "power_estimate: $rows instance rows for [llength $cells] instances"
}

# Groups from the design report, in mW
report_power -digits 8 > $out/power.rpt
set channel [open $out/power.rpt]
set design_text [read $channel]
close $channel
set groups_mw [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $design_text -> internal switching leakage total]} {
        error "power_estimate: no $group line in the power report"
    }
    dict set groups_mw [string tolower $group] \
        [lmap value [list $internal $switching $leakage $total] {expr {$value * 1e3}}]
}

set channel [open $out/summary.txt w]
puts $channel [format "%-16s %s" stage [required POWER_STAGE]]
puts $channel [format "%-16s %s" bench [required POWER_BENCH]]
puts $channel [format "%-16s %s" netlist [required POWER_NETLIST]]
puts $channel [format "%-16s %s" layout [required POWER_DEF]]
puts $channel [format "%-16s %s" parasitics $parasitics]
puts $channel [format "%-16s %s to %s ns" window $window_from $window_to]
puts $channel [format "%-16s %d of %d (%.2f%%)" annotated_pins $annotated $pin_count [expr {100.0 * $fraction}]]
puts $channel [format "%-16s %.3f" total_mw [lindex [dict get $groups_mw total] 3]]
puts $channel ""
puts $channel [format "%-16s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
foreach group {sequential combinational clock macro total} {
    puts $channel [format "%-16s %12.4f %12.4f %12.4f %12.4f" $group {*}[dict get $groups_mw $group]]
}
close $channel
