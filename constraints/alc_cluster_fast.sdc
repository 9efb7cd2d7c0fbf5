# ----------------------------------------------------------------------------
# alc_cluster_fast.sdc  Constraints of the 160 MHz level
# ----------------------------------------------------------------------------

set alc_clk_period 6.25

# In func the scan ports reach no register, and keep the budget of 7.5 ns
set alc_scan_delay 3.75
source constraints/alc_cluster.sdc
