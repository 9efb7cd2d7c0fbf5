# ----------------------------------------------------------------------------
# alc_cluster_eco1.sdc  Layout constraints of the patched level
# ----------------------------------------------------------------------------

source constraints/alc_cluster.sdc

# The patched settings reload reads the bypassed ring reset, so test_mode now
# reaches the settings and flag registers on clk. test_mode is static in every
# mode (0 in func, 1 in shift), so in the layout's merged mode it is taken at
# the clock edge rather than half a period late, and repair does not size
# cells for a path that no mode has. Both muxed legs stay timed.
if {$alc_mode eq "merged"} {
    set_input_delay {*}$at_clk -max 0.0 [get_ports test_mode]
}
