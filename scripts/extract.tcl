# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of the final layout into a SPEF file
# ----------------------------------------------------------------------------

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract: $name is not set"
    }
    return $::env($name)
}

read_lef [required TECH_LEF]
read_lef [required SC_LEF]
foreach lef [required MACRO_LEFS] {
    read_lef $lef
}
read_def [required EXTRACT_DEF]

# The kit gives one nominal model, which serves both corners here
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [required RCX_RULES]
write_spef [required SPEF_FILE]
