# ----------------------------------------------------------------------------
# stage_netlist.tcl  Netlist of the database of a layout stage
# ----------------------------------------------------------------------------

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "stage_netlist: $name is not set"
    }
    return $::env($name)
}

read_db [required STAGE_ODB]
write_verilog [required STAGE_NETLIST]
