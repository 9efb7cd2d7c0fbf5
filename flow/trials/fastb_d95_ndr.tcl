# ----------------------------------------------------------------------------
# fastb_d95_ndr.tcl  Power revision: density 0.95, no SRAM clock buffers,
# the wider clock wires on the upper levels only
# ----------------------------------------------------------------------------

source flow/fast.tcl

set gpl_density     0.95
set cts_sram_buffer ""
set cts_ndr         half
