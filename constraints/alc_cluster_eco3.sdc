# ----------------------------------------------------------------------------
# alc_cluster_eco3.sdc  Constraints of the two-form ring reset level
# ----------------------------------------------------------------------------

set alc_clk_period 6.25

# In func the scan ports reach no register, and keep the budget of 7.5 ns
set alc_scan_delay 3.75
source constraints/alc_cluster.sdc

# The compute side must see a ring reset before the ring's registers clear at
# the second clk_ring edge, so the wire to its clk synchronizer is held to one
# compute period, as that of rst_n is
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_clocks clk]
