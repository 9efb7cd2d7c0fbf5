# ----------------------------------------------------------------------------
# alc_cluster.sdc  Constraints of alc_cluster in func and shift modes
# ----------------------------------------------------------------------------

# Mode comes from SIGNOFF_MODE (func when unset). Mode merged is the layout's
# own: func timing with scan_en and test_mode left free, so that repair also
# sees the shift paths and the reset bypass.
set alc_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set alc_mode $::env(SIGNOFF_MODE)
}
if {$alc_mode ni {func shift merged}} {
    error "alc_cluster.sdc: unknown mode $alc_mode"
}

# ============================================================================
# Clocks
# ============================================================================
# A speed grade sets alc_clk_period before it reads this file
if {$alc_mode eq "shift"} {
    set clk_period 40.0
} elseif {[info exists alc_clk_period]} {
    set clk_period $alc_clk_period
} else {
    set clk_period 7.5
}
set ring_period 40.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ============================================================================
# Modes
# ============================================================================
# scan_en selects the scan data of every flop and holds every clock gate open.
# It is 0 in func and 1 in shift, so each mode times only its own paths.
if {$alc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$alc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# test_mode bypasses both reset synchronizers, so in shift the reset ports
# reach the flops directly. It is 0 in func and 1 in shift.
if {$alc_mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
} elseif {$alc_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Port electrical environment
# ============================================================================
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# ============================================================================
# Port budgets, from the mean clock arrival at the registers
# ============================================================================
source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_ring [at_mean_arrival clk_ring]

# Sequencer interface (west)
set vliw_inputs [get_ports {vliw_valid vliw_word[*]}]
set_input_delay  {*}$at_clk -max 3.75 $vliw_inputs
set_input_delay  {*}$at_clk -min 0.0  $vliw_inputs
set_output_delay {*}$at_clk -max 3.75 [get_ports vliw_stall]
set_output_delay {*}$at_clk -min 0.0  [get_ports vliw_stall]

# Stream in (south, left of centre)
set sin_inputs [get_ports {sin_valid sin_data[*]}]
set_input_delay  {*}$at_clk -max 3.0 $sin_inputs
set_input_delay  {*}$at_clk -min 0.0 $sin_inputs
set_output_delay {*}$at_clk -max 3.0 [get_ports sin_ready]
set_output_delay {*}$at_clk -min 0.0 [get_ports sin_ready]

# Stream out (south, right of centre)
set sout_outputs [get_ports {sout_valid sout_data[*]}]
set_output_delay {*}$at_clk -max 3.0 $sout_outputs
set_output_delay {*}$at_clk -min 0.0 $sout_outputs
set_input_delay  {*}$at_clk -max 3.0 [get_ports sout_ready]
set_input_delay  {*}$at_clk -min 0.0 [get_ports sout_ready]

# Register ring (west)
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay  {*}$at_ring -max 18.0 $ring_inputs
set_input_delay  {*}$at_ring -min 0.0  $ring_inputs
set_output_delay {*}$at_ring -max 18.0 [get_ports ring_out]
set_output_delay {*}$at_ring -min 0.0  [get_ports ring_out]

# Scan ports (west), chains 0 to 8 on clk and chain 9 on clk_ring
set scan_delay [expr {0.5 * $clk_period}]
set test_delay $scan_delay
if {$alc_mode ne "shift" && [info exists alc_scan_delay]} {
    set scan_delay $alc_scan_delay
}
set scan_clk_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$at_clk  -max $scan_delay $scan_clk_inputs
set_input_delay  {*}$at_clk  -min 0.0         $scan_clk_inputs
set_output_delay {*}$at_clk  -max $scan_delay $scan_clk_outputs
set_output_delay {*}$at_clk  -min 0.0         $scan_clk_outputs
set_input_delay  {*}$at_ring -max 18.0 [get_ports {scan_in[9]}]
set_input_delay  {*}$at_ring -min 0.0  [get_ports {scan_in[9]}]
set_output_delay {*}$at_ring -max 18.0 [get_ports {scan_out[9]}]
set_output_delay {*}$at_ring -min 0.0  [get_ports {scan_out[9]}]

# Test ports (west), free in merged mode only. They count from clk, so the
# crossing bound below also holds their paths into clk_ring.
if {$alc_mode eq "merged"} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$at_clk -max $test_delay $test_inputs
    set_input_delay {*}$at_clk -min 0.0         $test_inputs
}

# ============================================================================
# Asynchronous resets
# ============================================================================
# Both resets are asserted asynchronously and released through alc_sync, so
# they have no input delay. Their wires are bounded to one period of their
# clock, and hold is not checked because the synchronizer absorbs removal.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# ============================================================================
# Crossings between clk and clk_ring
# ============================================================================
# Settings cross by a synchronized toggle and flags through two-flop
# synchronizers. One compute period bounds the data so that it is stable
# before the synchronized toggle samples it, and hold has no meaning between
# unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
