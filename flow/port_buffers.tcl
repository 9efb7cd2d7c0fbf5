# ----------------------------------------------------------------------------
# port_buffers.tcl  Input port buffers after repair
# ----------------------------------------------------------------------------

# Repair can take a port's buffer into a chain of its own, or remove it from
# a path that it shortens, and a register or gate then hangs on the port.
# Such a port gets a buffer again. Hold repair's delay cells count as buffers.
proc buffer_ports_again {stage} {
    global mode_ports repair_buffer
    set block [ord::get_db_block]
    foreach port [all_inputs -no_clocks] {
        set name [get_name $port]
        if {$name in $mode_ports} continue
        set net [[$block findBTerm $name] getNet]
        set logic 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
                set logic 1
            }
        }
        if {$logic} {
            set label [string trimright [regsub -all {[][]} $name _] _]
            insert_buffer -buffer_cell $repair_buffer -net [$net getName] -buffer_name ${label}_port \
                -net_name ${label}_buffered
            puts "$stage: $name buffered again"
        }
    }
}
