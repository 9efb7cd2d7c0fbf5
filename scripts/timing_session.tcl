# ----------------------------------------------------------------------------
# timing_session.tcl  Layout, constraints and parasitics for a timing report
# ----------------------------------------------------------------------------

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_session: $name is not set"
    }
    return $::env($name)
}

# Design and constraints
define_corners slow fast
foreach lib [required LIBS_SLOW] {
    read_liberty -corner slow $lib
}
foreach lib [required LIBS_FAST] {
    read_liberty -corner fast $lib
}
read_lef [required TECH_LEF]
read_lef [required SC_LEF]
foreach lef [required MACRO_LEFS] {
    read_lef $lef
}
read_def [required TIMING_DEF]
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq ""} {
    set ::env(SIGNOFF_MODE) func
}

# A layout with its clock trees is timed with propagated clocks, and its port
# budgets count from their mean arrival
set clocks ideal
if {[info exists ::env(CLOCKS_PROPAGATED)] && $::env(CLOCKS_PROPAGATED) eq "1"} {
    set ::clock_tree_built 1
    set clocks propagated
}
read_sdc [required SDC_FILE]
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Parasitics from extraction when given, else from the placement
if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast [required SPEF_FAST]
    set parasitics extracted
} else {
    source [required RC_FILE]
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
