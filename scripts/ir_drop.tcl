# ----------------------------------------------------------------------------
# ir_drop.tcl  Static drop of both supply nets at the typical corner
# ----------------------------------------------------------------------------

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ir_drop: $name is not set"
    }
    return $::env($name)
}

foreach lib [required LIBS_TYP] {
    read_liberty $lib
}
read_lef [required TECH_LEF]
read_lef [required SC_LEF]
foreach lef [required MACRO_LEFS] {
    read_lef $lef
}
read_def [required IR_DEF]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [required SDC_FILE]
set_propagated_clock [all_clocks]
read_spef [required IR_SPEF]

# Activity until the workload's own is at hand: every net toggles in a fifth
# of the cycles, about twice what the FIR loop shows on its data paths.
set activity [required IR_ACTIVITY]
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity

set report_file [required REPORT_FILE]
report_power > $report_file

# Fed over the TopMetal1 stripes, which are the block's supply pins
foreach net {VDD VSS} {
    with_output_to_variable text {
        analyze_power_grid -net $net -source_type STRAPS -error_file $report_file.$net.errors
    }
    puts $text
    set channel [open $report_file a]
    puts $channel $text
    close $channel
}
