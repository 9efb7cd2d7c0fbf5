# ----------------------------------------------------------------------------
# alc_cluster_eco3_layout.sdc  Layout constraints of the two-form ring reset
# ----------------------------------------------------------------------------

set alc_clk_period 6.25
source constraints/alc_cluster_eco1.sdc

# The compute side must see a ring reset before the ring's registers clear at
# the second clk_ring edge, so the wire to its clk synchronizer is held to one
# compute period, as that of rst_n is
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_clocks clk]
