# ----------------------------------------------------------------------------
# path_classes.tcl  Worst path of each near-critical endpoint
# ----------------------------------------------------------------------------

source scripts/timing_session.tcl
set report_file [required REPORT_FILE]
set slack_limit 0.0
if {[info exists ::env(CLASS_SLACK_MAX)] && $::env(CLASS_SLACK_MAX) ne ""} {
    set slack_limit $::env(CLASS_SLACK_MAX)
}

# One row a setup or recovery endpoint at the slow corner
set channel [open $report_file w]
puts $channel "# slack_ns\tstart\tend_pin\tcheck\tarrival_ns\tclock_ns"
set ends [find_timing_paths -path_delay max -corner slow -slack_max $slack_limit \
    -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set pin [get_full_name [get_property $end endpoint]]
    set role output
    if {[$end is_check]} {
        set role [$end check_role]
    }
    puts $channel [format "%.4f\t%s\t%s\t%s\t%.4f\t%.4f" [expr {[$end slack] * 1e9}] $start $pin \
        $role [expr {[$end data_arrival_time] * 1e9}] [expr {[$end target_clk_time] * 1e9}]]
}
close $channel
puts "path_classes: [llength $ends] endpoints at or below $slack_limit ns"
