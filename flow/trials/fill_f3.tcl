# ----------------------------------------------------------------------------
# fill_f3.tcl  Fill trial F3: clock and port wires clear on Metal3 and up
# ----------------------------------------------------------------------------

source flow/compact_fill.tcl

set fill_trunk_clearance  0.0
