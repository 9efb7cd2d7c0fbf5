# ----------------------------------------------------------------------------
# timing_model.tcl  Liberty model of the final layout at one corner
# ----------------------------------------------------------------------------

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_model: $name is not set"
    }
    return $::env($name)
}

# One corner a session. With several corners loaded, every model takes the
# slow corner's clock-to-output.
foreach lib [required MODEL_LIBS] {
    read_liberty $lib
}
read_db [required MODEL_ODB]

# Mode merged keeps scan_en and test_mode free, so that the model holds the
# arcs of both func and shift. The constraints come without their driving
# cell, which would otherwise be counted into every arc.
set ::env(SIGNOFF_MODE) merged
set ::clock_tree_built 1
read_sdc [required MODEL_SDC]
set_propagated_clock [all_clocks]
read_spef [required MODEL_SPEF]

# Mean clock arrival at the registers, counted from the clock pin
set channel [open [required MODEL_ARRIVAL] w]
foreach clock {clk clk_ring} {
    puts $channel [format "%s %.3f" $clock [mean_clock_arrival $clock]]
}
close $channel

report_checks -path_delay min_max -format end -group_path_count 5
write_timing_model -library_name [required MODEL_NAME] -cell_name [required DESIGN] [required MODEL_LIB]
