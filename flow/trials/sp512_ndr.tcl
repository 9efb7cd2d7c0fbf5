# ----------------------------------------------------------------------------
# sp512_ndr.tcl  Scratchpad derivative, clock wires without the spacing rule
# ----------------------------------------------------------------------------

source flow/sp512.tcl

set cts_ndr              none
