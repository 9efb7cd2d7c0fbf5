# ----------------------------------------------------------------------------
# fill_f1.tcl  Fill trial F1: every wire at the rule's clearance
# ----------------------------------------------------------------------------

source flow/compact_fill.tcl

set fill_net_clearance    0.0
set fill_trunk_clearance  0.0
