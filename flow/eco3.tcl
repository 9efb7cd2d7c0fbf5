# ----------------------------------------------------------------------------
# eco3.tcl  Flow settings of the two-form ring reset layout
# ----------------------------------------------------------------------------

source flow/compact.tcl

# Setup repair after the tree takes the port buffer of rst_n off its paths
# through the test bypass to the SRAM enables, so the ports are checked again
# after each later repair
set port_buffers_late  1

# With the limit of 0.10 ns the tree builder reported that about 0.18 ns would
# leave it room, and built 12 levels (1.89 to 2.01 ns of latency, 1,585
# buffers) where release 2.0 has 7. At 0.18 ns it builds 9 levels and 1,199
# buffers, and the setup aims at 1.1 and 1.2 times the capacitance are met.
set cts_max_skew       0.18
