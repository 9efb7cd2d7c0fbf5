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

# The placer's repair can take a port's buffer into a chain of its own, and
# repair then hangs a register on the port. Such a port gets a buffer again.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {$name in $mode_ports} continue
    set net [[$block findBTerm $name] getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        set label [string trimright [regsub -all {[][]} $name _] _]
        insert_buffer -buffer_cell $repair_buffer -net [$net getName] -buffer_name ${label}_port \
            -net_name ${label}_buffered
        puts "repair: $name buffered again"
    }
}

report_stage_timing 3_3_repair
flow_save 3_3_repair
