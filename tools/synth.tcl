# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of the cluster to the IHP cells
# ----------------------------------------------------------------------------

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top        [required DESIGN]
set rtl_files  [required RTL_FILES]
set lib_files  [required SYNTH_LIBS]
set lef_files  [required SYNTH_LEFS]
set sdc_file   [required SDC_FILE]
set sdc_dir    [required SDC_HELPER_DIR]
set netlist    [required SYNTH_NETLIST]
set stages_dir [required SYNTH_STAGES]
set report_dir [required SYNTH_REPORTS]
set_thread_count [required THREADS]

# Libraries, slow corner, macros last
foreach lib $lib_files {
    read_liberty $lib
}
read_lef -tech [lindex $lef_files 0]
foreach lef [lrange $lef_files 1 end] {
    read_lef $lef
}

# Cells kept for later steps or never wanted
set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Registers pair by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir $sdc_dir $sdc_file

# Instantiated clock gates stay as written, also where the enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}
puts "synthesis: [llength $clock_gates] instantiated clock gates kept"

synthesize -goal speed -stages $stages_dir

report_results                 > $report_dir/results.txt
report_cell_usage -flat        > $report_dir/cells.txt
report_design_area             > $report_dir/area.txt
report_estimate -path_count 4  > $report_dir/estimate.txt
report_checks -path_count 20   > $report_dir/paths.txt
write_register_record -flat $report_dir/registers.tsv
write_netlist -flat $netlist
