# ----------------------------------------------------------------------------
# repair.tcl  Port buffers, electrical and setup repair
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/checks.tcl

if {$reset_tree_min_sinks > 0} {
    source flow/reset_tree.tcl
    reset_tree_build
}
estimate_parasitics -placement

# Every switching port gets a buffer of its own. buffer_ports passes over
# ports under case analysis, so in func the mode ports get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $repair_buffer
if {$flow_mode eq "func"} {
    foreach port $mode_ports {
        insert_buffer -buffer_cell $repair_buffer -net $port -buffer_name ${port}_port -net_name ${port}_buffered
    }
}

# scan_en and test_mode reach every scan flop and clock gate, so their nets
# get a tree of buffers whatever the mode.
repair_design -case_ports
repair_timing -setup -setup_margin $repair_setup_margin

source flow/port_buffers.tcl
buffer_ports_again repair

report_stage_timing 3_3_repair
flow_save 3_3_repair
