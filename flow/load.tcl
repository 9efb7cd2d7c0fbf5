# ----------------------------------------------------------------------------
# load.tcl  Libraries, design and constraints of a flow stage
# ----------------------------------------------------------------------------

# Settings of the layout: those of the released outline, or of a derivative
# whose file sources them and sets what differs
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

proc flow_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: $name is not set"
    }
    return $::env($name)
}

# SRAM instances of every master that macro_cell lists
proc sram_cells {} {
    set cells {}
    foreach master $::macro_cell {
        lappend cells {*}[get_cells -quiet -filter "ref_name == $master"]
    }
    return $cells
}

# Timing corners
define_corners slow fast
foreach lib [flow_env LIBS_SLOW] {
    read_liberty -corner slow $lib
}
foreach lib [flow_env LIBS_FAST] {
    read_liberty -corner fast $lib
}

# Design from the netlist or from the previous stage
set flow_results [flow_env RESULTS_DIR]
if {[info exists ::env(FLOW_FROM)] && $::env(FLOW_FROM) ne ""} {
    read_db $flow_results/$::env(FLOW_FROM).odb
} else {
    read_lef [flow_env TECH_LEF]
    read_lef [flow_env SC_LEF]
    foreach lef [flow_env MACRO_LEFS] {
        read_lef $lef
    }
    read_verilog [flow_env NETLIST]
    link_design [flow_env DESIGN]
}

# Stages after the tree set ::clock_tree_built first, so that the port
# budgets count from the mean clock arrival
set ::env(SIGNOFF_MODE) $flow_mode
read_sdc [flow_env SDC_FILE]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]

    # The SRAM inputs get a hold margin of their own, as an uncertainty on
    # the SRAM clock pins that only the layout sets
    set sram_clock_pins [get_pins -of_objects [sram_cells] -filter "name == $sram_clock_pin"]
    set_clock_uncertainty -hold [expr {0.05 + $hold_margin_sram}] $sram_clock_pins

    # Registers that capture an input port see it with no minimum delay, so
    # their short paths get a hold margin of their own as well
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] in [concat $mode_ports $async_inputs]} continue
        lappend data_inputs $port
    }
    set port_registers [get_fanout -from $data_inputs -endpoints_only -only_cells]
    set port_clock_pins [get_pins -quiet -of_objects $port_registers -filter "name == CLK"]
    set_clock_uncertainty -hold [expr {0.05 + $hold_margin_ports}] $port_clock_pins
}
source [flow_env RC_FILE]
if {[info exists ::env(FLOW_FROM)] && $::env(FLOW_FROM) ne ""} {
    set_routing_layers -signal $grt_signal_layers -clock $grt_clock_layers
}
set_dont_use $layout_dont_use

if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
}

proc flow_save {stage} {
    global flow_results
    write_db  $flow_results/$stage.odb
    write_def $flow_results/$stage.def
}
