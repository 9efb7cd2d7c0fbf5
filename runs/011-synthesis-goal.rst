Runs 011 and 012: synthesis goal at depth 20
============================================

1 Runs
------

Runs 011 and 012 synthesized the RTL of commit 9c73bd7 (``RF_DEPTH`` = 20,
ten scan chains) at the default goal and for speed (``synthesize -goal
speed``), and took both netlists through detailed placement with the same
settings. Each floorplan was sized from its own netlist at 56%. The
clocks were ideal and the wires estimated from the placement.

2 Results
---------

The two netlists and their placements are compared in the following table.
Cells are counted without buffers and ties, and slacks are in ns at the slow
corner.

=================================  ============  ============
Figure                             011 default   012 speed
=================================  ============  ============
Cells (all)                        17,181        16,927
                                   (17,949)      (18,309)
Cell area                          385,624 um2   392,743 um2
Period by the synthesis estimate   7.49 ns       6.04 ns
Placed design area with SRAMs      792,825 um2   792,649 um2
Placed setup WNS                   1.118         1.331
Worst bypass loop slack, slow      1.304         1.945
Worst bypass loop slack, fast      4.786         5.074
=================================  ============  ============

At the default goal the ALU adder is a ripple chain, and the worst loop path
of the synthesis report passes twelve AOI and OAI cells of that carry
(``u_datapath.u_alu0.operand_b_q[1]`` to ``u_rf_div_a``, 7.81 ns by the
estimate). The speed goal builds a faster adder and gains 0.64 ns on the
loop for 1.8% more cell area before placement. After repair both placements
come to the same area, because repair sizes up the slower netlist.

3 Decision
----------

Synthesis builds for speed from now on. The outline is derived from this
netlist and frozen, as listed in the following table.

==========================  ==================  ==============
Figure                      Width x height      Area
==========================  ==================  ==============
Standard cells                                  392,854 um2
SRAMs                                           296,931 um2
Core at 56%, 1.3:1          1265.40 x 973.40    1,231,759 um2
Core on sites and rows      1265.76 x 975.24    1,234,420 um2
Die (margins 14.88, 15.12)  1295.52 x 1005.48   1,302,619 um2
==========================  ==================  ==============

The core holds 258 rows of 3.78 um and 2637 sites of 0.48 um, and the
utilization at the floorplan is 55.9%. ``fp_core_size`` in
``flow/settings.tcl`` now fixes it, so later RTL changes move the
utilization and not the outline.

4 Not checked
-------------

Only the speed netlist went on to the clock tree and routing (run 013).
