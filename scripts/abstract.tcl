# ----------------------------------------------------------------------------
# abstract.tcl  LEF abstract and netlist of the final layout
# ----------------------------------------------------------------------------

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "abstract: $name is not set"
    }
    return $::env($name)
}

read_db [required ABSTRACT_ODB]

# Every layer in use is blocked over the whole die here. The pin notches and
# the free TopMetal1 are cut out of it afterwards by abstract_lef.py.
write_abstract_lef -bloat_occupied_layers [required ABSTRACT_LEF]

# Netlist for the top, without supplies and without the plain fill cells,
# which hold no device
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend fill_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $fill_masters [required ABSTRACT_NETLIST]
