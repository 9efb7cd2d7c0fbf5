# ----------------------------------------------------------------------------
# repair.tcl  Port buffers, electrical and setup repair
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/checks.tcl

estimate_parasitics -placement

# Every switching port gets a buffer of its own. The mode ports are held by
# case analysis, which buffer_ports passes over, so they get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $repair_buffer
foreach port $mode_ports {
    insert_buffer -buffer_cell $repair_buffer -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}

# scan_en and test_mode are held by case analysis in func, but their nets
# still reach every scan flop and clock gate, so they are buffered too.
repair_design -case_ports
repair_timing -setup -setup_margin $repair_setup_margin

report_stage_timing 3_2_repair
flow_save 3_2_repair
