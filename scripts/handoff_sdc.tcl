# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Constraints of one mode as the top reads them
# ----------------------------------------------------------------------------

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_sdc: $name is not set"
    }
    return $::env($name)
}

foreach lib [required HANDOFF_LIBS] {
    read_liberty $lib
}
read_db [required HANDOFF_ODB]

# Clocks stay ideal, so that every port delay is written against its clock
# alone and not against a register pin inside the block
set ::env(SIGNOFF_MODE) [required HANDOFF_MODE]
read_sdc [required SDC_FILE]
write_sdc -digits 4 [required HANDOFF_SDC]
