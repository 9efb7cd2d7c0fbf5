==========================================
Thistledown-ALC cluster: release notes
==========================================

1 Release 1.7
=============

1.1 Release
-----------

Release 1.7 adds ``alc_cluster_tall``, the 160 MHz macro of release 1.6 in
a tall outline (929.28 x 1209.60 um, height over width 1.3017) for a chip
that stacks its clusters in columns beside a vertical stream register file.
The streams lie on the east edge and the other signal pins on the west
edge, and the chip's east column places the macro mirrored about its
vertical axis (MY), which the abstract allows and the symmetric straps
keep. The cell is named ``alc_cluster``. Its RTL, testbench, clocks and port
budgets are those of release 1.6, and its limits are those of release 1.6
with a bound on the die's aspect. Releases 1.0 to 1.6 are unchanged. ``make
signoff`` from a clean checkout of the release commit (run 039,
``runs/039-release-1.7-signoff.rst``) rebuilt all eight levels and ended
with SIGNOFF PASS for each.

1.2 Layout and power
--------------------

The six SRAMs stand in one column at the east edge, from the north the
scratchpad pair, the inbound pair, the stream pocket and the outbound pair,
chosen from three arrangements by their layouts (``doc/plan.rst`` section
19, ``runs/038-tall-outline.rst``). The clock tree is that of release 1.6 at
a leaf span of 100 um. The level's sign-off adds the SRAM access power as
release 1.6 does.

================================  =========================  =========================
Figure                            Release 1.6                Release 1.7
================================  =========================  =========================
Die                               1204.32 x 933.66 um        929.28 x 1209.60 um
Power, sign-off analysis          22.68 mW                   22.32 mW
Power with the access power       23.74 mW (goal 24.0)       23.39 mW (goal 24.0)
Power, idle (own simulation)      3.82 mW                    3.63 mW
Energy per FIR output, counted    1.19 nJ                    1.17 nJ
Setup slack, func, slow / fast    +0.311 / +1.540 ns         +0.374 / +1.554 ns
Hold slack, slow / fast           +0.284 / +0.061 ns         +0.317 / +0.088 ns
Bypass loop, slow / fast          +0.313 / +3.851 ns         +0.409 / +3.905 ns
Compute reset recovery / removal  +3.619 / +0.612 ns         +3.798 / +0.551 ns
Skew, port registers              0.282 ns, 0.077 ns         0.202 ns, 0.112 ns
Cells but fill                    25,699, 546,613 um2        26,147, 547,930 um2
Fill margin at 1.1 / 1.2 times    +0.073 / -0.151 ns         +0.188 / -0.016 ns
================================  =========================  =========================

1.3 Views
---------

The views are built by ``make tall-views`` into ``build/tall/views`` and
listed with their sha256 in ``views/1.7/MANIFEST.txt``, and the abstract and
timing models are committed in ``views/1.7/``. The abstract declares
``SYMMETRY Y``. ``doc/integration.rst`` section 21 gives the pins and straps
in R0 and MY, the arcs that differ from release 1.6 and what a chip changes.

1.4 Open items
--------------

The stream port registers arrive 0.112 ns after the mean of the port
registers at the slow corner, against the aim of 0.1 ns. One placement seed
was used, and glitch power is counted in no figure. The two equivalent
survivors of the control draw of release 1.3 survive here too.

2 Release 1.6
=============

2.1 Release
-----------

Release 1.6 adds ``alc_cluster_fast_b``, a revision of the 160 MHz macro of
release 1.4 that a chip places in its stead with no other change to its
floorplan: the cell ``alc_cluster``, the outline, the pins with their
layers and rectangles, and the straps are those of release 1.4. It
supersedes release 1.4, whose power, with the SRAM accesses counted one by
one, is about 24.58 mW, above its limit of 24.0 mW. Its RTL and testbench
are those of release 1.4, and its limits are those of release 1.4. Releases
1.0 to 1.5 are unchanged. ``make signoff`` from a clean checkout of the
release commit (run 037, ``runs/037-release-1.6-signoff.rst``) rebuilt all
seven levels and ended with SIGNOFF PASS for each.

2.2 Power
---------

The level's sign-off adds the SRAM access power that its power analysis
leaves out (0.177 mW to each 256 x 32, 1.062 mW in all, checked against the
count by ``make fastb-sram-energy``). The power was brought down by the
layout alone (``doc/plan.rst`` section 18, ``runs/036-power-revision.rst``):

================================  =========================  =========================
Figure                            Release 1.4                Release 1.6
================================  =========================  =========================
Power, sign-off analysis          23.52 mW                   22.68 mW
Power with the access count       24.58 mW                   23.74 mW (sign-off; goal
                                                             24.0)
Clock network                     6.23 mW                    5.47 mW
Power, idle (own simulation)      4.41 mW                    3.82 mW
Energy per FIR output, counted    1.23 nJ                    1.19 nJ
Setup slack, func, slow / fast    +0.354 / +1.610 ns         +0.311 / +1.540 ns
Hold slack, slow / fast           +0.342 / +0.084 ns         +0.284 / +0.061 ns
Bypass loop, slow / fast          +0.389 / +3.845 ns         +0.313 / +3.851 ns
Compute reset recovery / removal  +3.553 / +0.630 ns         +3.619 / +0.612 ns
Skew, port registers              0.155 ns, 0.052 ns         0.282 ns, 0.077 ns
Cells but fill                    25,914, 549,640 um2        25,699, 546,613 um2
Fill margin at 1.1 / 1.2 times    +0.043 / -0.192 ns         +0.073 / -0.151 ns
================================  =========================  =========================

The clock tree is built without ``sg13g2_buf_16`` below its root at a leaf
span of 150 um, the placement density is 0.95, the SRAM clock buffers of
release 1.4 are dropped, and every repair keeps 0.2 ns of setup margin with
the ECO at 1.2 times the capacitance. The reset tree stays.

2.3 Views
---------

The views are built by ``make fastb-views`` into ``build/fastb/views`` and
listed with their sha256 in ``views/1.6/MANIFEST.txt``, and the abstract and
timing models are committed in ``views/1.6/``. The abstract's pins and size
equal those of ``views/1.4`` (``make fastb-check-pins``). The timing models
differ from release 1.4's; ``doc/integration.rst`` section 20 lists the
arcs that change and what the chip times again.

2.4 Open items
--------------

The power keeps 0.26 mW under its limit, 0.04 mW short of the aim of
0.3 mW for glitch power and a second seed, which no figure counts. The
``vliw_word`` hold arcs grow by up to 0.149 ns at the fast corner. The two
equivalent survivors of the control draw of release 1.3 survive here too.

3 Release 1.5
=============

3.1 Release
-----------

Release 1.5 adds ``alc_cluster_sp512``, the low-power macro of release 1.3
with each scratchpad bank on a 512 x 32 SRAM, so that each bank holds 1,024
halfwords, at the 133 MHz of release 1.3 in an outline of its own. Its cell
is named ``alc_cluster``, with the ports and pin order of the earlier
macros. Its RTL is that of release 1.3 with 10-bit scratchpad pointers and
bounds and a 91-bit ring (``sp512/rtl.patch``), and its testbench is the
locked testbench with the changes that the depth requires and new tests
(``sp512/tb.patch``, ``sp512/alc_sp512_tests.sv``). Releases 1.0 to 1.4 are
unchanged. ``make signoff`` from a clean checkout of the release commit
(run 035, ``runs/035-release-1.5-signoff.rst``) rebuilt all six levels and
ended with SIGNOFF PASS for each.

3.2 Function
------------

A program written for the released macros changes in four points
(``doc/plan.rst`` section 17.2, ``doc/interface.rst`` section 7):

- a settings write or read shifts 91 bits a cluster, 364 bits through the
  chip's chain of four, and every field from the inbound threshold up lies
  four bits higher;
- the bounds are 10 bits and the upper bounds reset to 1,023, so a program
  that relies on the reset bounds to wrap at 511 writes 511 into them;
- a pointer load takes bit 9 of its value;
- a program that works in the upper half of a bank loads its pointers after
  a compute reset, which sets them to 0.

3.3 Layout
----------

The banks stand side by side at the north edge with their pins facing the
band of logic, which drew 0.30 mW less than the stacked pair of release 1.2
and left the fewest gcell edges over the global router's adjusted capacity of the three
arrangements tried. The read of a 512 x 32 bank takes 1.25 ns longer at the
slow corner and is the worst path, with +0.355 ns. The placement density is
raised to 0.95, which shortens the clock tree, and the planned reset tree
and SRAM clock buffers of release 1.4 are not used. The figures against
release 1.3 are listed in the following table (run 034).

================================  =========================  =========================
Figure                            Release 1.3                Release 1.5
================================  =========================  =========================
Die                               1,124,425 um2              1,239,674 um2 (goal
                                                             1,241,000)
Scratchpad, halfwords a bank      512                        1,024 (goal 1,024)
Power, sustained FIR workload     18.88 mW                   19.86 mW with the SRAM
                                                             access power (goal 20.0)
Power, idle (own simulation)      3.37 mW                    3.60 mW
Energy per FIR output             1.13 nJ                    1.19 nJ
Setup slack, func, slow / fast    +0.913 / +2.834 ns         +0.360 / +2.766 ns
Hold slack, slow / fast           +0.314 / +0.080 ns         +0.328 / +0.105 ns
Bypass loop, slow / fast          +1.028 / +4.964 ns         +0.639 / +4.782 ns
Skew, port registers              0.171 ns, 0.035 ns         0.138 ns, 0.081 ns
Cells but fill                    25,838, 534,310 um2        25,517, 536,139 um2
Static drop, VDD                  0.118% (1.42 mV)           0.094% (1.13 mV)
Fill margin at 1.2 times          +0.396 ns                  +0.050 ns
================================  =========================  =========================

3.4 SRAM access energy
----------------------

The sign-off's power analysis weighs each SRAM's access energy by the
enables' own probabilities, as if they were independent. Counted access by
access (``make sram-energy``), the stream SRAMs draw 0.951 mW on the
workload at 7.5 ns, against the 0.130 mW that the sign-off of release 1.3
reports. The derivative's sign-off adds the difference to each stream SRAM,
so its 19.86 mW includes it. Counted the same way, release 1.3 draws about
19.76 mW, below its limit, and release 1.4 about 24.58 mW, above its limit
of 24.0 mW. The released figures and views are unchanged, and release 1.4's
excess is open.

3.5 Views
---------

The views are built by ``make sp512-views`` into ``build/sp512/views`` and
listed with their sha256 in ``views/1.5/MANIFEST.txt``, and the abstract and
timing models are committed in ``views/1.5/``. ``doc/integration.rst``
section 19 gives the outline, pins, model arcs and what the chip changes.

3.6 Open items
--------------

Release 1.4's power exceeds its limit when the SRAM accesses are counted.
The derivative keeps 0.145 mW of power margin and +0.050 ns of setup slack
with every capacitance 20% higher. The two equivalent survivors of the
control draw of release 1.3 survive here too. The derivative's RTL is not
compared with an earlier release by lockstep, because its ring map differs.

4 Release 1.4
=============

Release 1.4 is superseded by release 1.6. Its sign-off power of 23.52 mW
leaves out most of the SRAM access power; counted access by access it
draws about 24.58 mW, above its limit of 24.0 mW (run 036 section 4).

4.1 Release
-----------

Release 1.4 adds ``alc_cluster_fast``, the low-power macro of release 1.3
closed with the compute clock at 6.25 ns (160 MHz), in the same outline and
with the same pins and straps. It is commit fb85fae (tag ``v1.4`` where the
repository keeps tags). Its cell is named ``alc_cluster``, and its RTL and
testbench are those of release 1.3, unchanged; the level's design description
runs every bench run, the power workload among them, at 6.25 ns. The ring
clock, the shift clock and the port budgets in nanoseconds are those of
release 1.3, and the power limit is 24.0 mW, the energy budget of release
1.3 at the new clock. Releases 1.0 to 1.3 are unchanged. ``make signoff``
from a clean checkout of the release commit (run 033,
``runs/033-release-1.4-signoff.rst``) rebuilt all five levels and ended with
SIGNOFF PASS for each.

4.2 Closing at 160 MHz
----------------------

The 1.3 layout timed at 6.25 ns missed 319 endpoints by up to 0.417 ns
(``doc/plan.rst`` section 16, run 032). The level closes them without an
RTL change: synthesis and every repair run at the new period; the compute
reset is distributed by a planned tree of 743 buffers in five levels, in
place of chains of up to 27 repair buffers; each SRAM's clock hangs on a
buffer of its own, so that its detour does not delay the gated branches
below its tap; and the ECO stage repairs the routed layout with the
capacitance 10% higher, the fill aim of the level. The figures against
release 1.3 are listed in the following table (run 032).

================================  =========================  =========================
Figure                            Release 1.3, 7.5 ns        Release 1.4, 6.25 ns
================================  =========================  =========================
Power, sustained FIR workload     18.88 mW                   23.52 mW (goal 24.0)
Power, idle (own simulation)      3.37 mW                    4.41 mW
Energy per FIR output             1.13 nJ                    1.18 nJ
Setup slack, func, slow / fast    +0.913 / +2.834 ns         +0.354 / +1.610 ns
Hold slack, slow / fast           +0.314 / +0.080 ns         +0.342 / +0.084 ns
Bypass loop, slow / fast          +1.028 / +4.964 ns         +0.389 / +3.845 ns
Compute reset recovery, slow      +0.885 ns                  +3.553 ns
Skew, port registers              0.171 ns, 0.035 ns         0.155 ns, 0.052 ns
Cells but fill                    25,838, 534,310 um2        25,914, 549,640 um2
Static drop, VDD                  0.118% (1.42 mV)           0.104% (1.25 mV)
================================  =========================  =========================

4.3 Loop report
---------------

The loop report now starts at every register that launches into the loop
cycle, found on the timing graph (run 031). The figures of the released
levels, rebuilt unchanged, are therefore lower than those that their
release notes give: release 1.0 and 1.1 +1.021 ns slow and +4.919 ns fast,
release 1.2 +1.410 and +4.985 ns, release 1.3 +1.028 and +4.964 ns.

4.4 Views
---------

The views are built by ``make fast-views`` into ``build/fast/views`` and
listed with their sha256 in ``views/1.4/MANIFEST.txt``, and the abstract and
timing models are committed in ``views/1.4/``. The SDC of the views has
``clk`` at 6.25 ns. ``doc/integration.rst`` section 18 gives the budgets at
160 MHz, the arcs that differ and what the chip changes.

4.5 Open items
--------------

The open items of release 1.3 stand. With every capacitance 20% higher the
setup slack is -0.192 ns on five endpoints, so the chip's fill must add less
than about 15% to the line capacitance; the aim of 10% is met with
+0.043 ns. The early bypass select was planned as a reserve and not built.
The two equivalent survivors of the control draw of release 1.3 survive
here too, on the same RTL.

5 Release 1.3
=============

5.1 Release
-----------

Release 1.3 adds ``alc_cluster_lp``, the dense macro of release 1.2 with 17%
less power on the sustained FIR workload, in the same outline and with the
same pins and straps. It is commit f3931b0 (tag ``v1.3`` where the
repository keeps tags). Its cell is named ``alc_cluster``, so the chip places
it in place of the dense macro. Its RTL is that of release 1.1 with
``lp/rtl.patch`` applied, which changes how registers are clocked and fed but
not what they hold, and its testbench is that of release 1.1. Releases 1.0
to 1.2 are unchanged. ``make signoff`` from a clean checkout of the release
commit (run 030, ``runs/030-release-1.3-signoff.rst``) rebuilt all four
levels and ended with SIGNOFF PASS for each.

5.2 Power recovery
------------------

The levers were planned from the 1.2 power report (``doc/plan.rst`` section
15) and measured in run 029: a data hold at the entries of the four ALU
register files (-2.41 mW), a data hold at the issue queue's input
(-0.41 mW), 17 clock gates on 195 register bits that load seldom
(-1.03 mW), and clock trees built again at a leaf span of 200 um (-0.24 mW
in trees and gates). The figures against release 1.2 are listed in the
following table (run 030).

================================  =========================  =========================
Figure                            Release 1.2, dense         Release 1.3, low power
================================  =========================  =========================
Power, sustained FIR workload     22.82 mW                   18.88 mW (goal 20.0)
Power, idle (own simulation)      4.74 mW                    3.37 mW
Energy per FIR output             1.37 nJ                    1.13 nJ
Setup slack, func, slow           +1.227 ns                  +0.913 ns
Hold slack, fast                  +0.089 ns                  +0.080 ns
Bypass loop, slow / fast          +1.442 / +4.985 ns         +1.534 / +5.075 ns
Skew, port registers              0.212 ns, 0.084 ns         0.171 ns, 0.035 ns
Cells but fill                    23,914, 522,261 um2        25,838, 534,310 um2
Static drop, VDD                  0.094% (1.12 mV)           0.118% (1.42 mV)
================================  =========================  =========================

5.3 Views
---------

The views are built by ``make lp-views`` into ``build/lp/views`` and listed
with their sha256 in ``views/1.3/MANIFEST.txt``, and the abstract and timing
models are committed in ``views/1.3/``. The abstract has the outline, pins
and obstructions of release 1.2; the timing models, netlist, SPEF, SDC notes
and scan order are new. ``doc/integration.rst`` section 17 gives the arcs that
differ and what the chip changes.

5.4 Open items
--------------

The open items of release 1.2 stand. The new RTL is not proved equal to the
RTL of release 1.1; a lockstep simulation of 1,000,000 cycles found every
register equal. Two mutants of the control draw survive at the new level; both
are equivalent to the design and listed in ``tb/pending``. The setup slack
lies 0.31 ns below that of release 1.2, on the same SRAM write-data path,
because the SRAM clocks arrive 0.1 ns earlier in the new tree, and the ALU
file write paths, which carry the data hold, follow at +0.99 ns. Glitch
power is not counted.

6 Release 1.2
=============

6.1 Release
-----------

Release 1.2 adds ``alc_cluster_dense``, a second hard macro of the logic of
release 1.1, laid out at 65% starting utilization in a die 13.7% smaller. It is
commit 9f90ac8 (tag ``v1.2`` where the repository keeps tags). The chip places either macro: both carry the
cell name ``alc_cluster`` and the same ports, on the same edges and layers and
in the same order. The RTL and testbench are those of release 1.1
(``rtl/`` with the patches in ``eco/``), and releases 1.0 and 1.1 are
unchanged. ``make signoff`` from a clean checkout of commit 9f90ac8 (run 028,
``runs/028-release-1.2-signoff.rst``) rebuilt all three levels and ended with
SIGNOFF PASS for each.

6.2 Derivative
--------------

The derivative keeps the floorplan of release 1.1 in the outline of
``doc/plan.rst`` section 14, with its settings in ``flow/dense.tcl``: the
TopMetal1 straps stand clear of the ends of the SRAM pairs, and the SRAM
clocks hang on strong taps above the leaves, one SRAM to a tap. Its figures
against release 1.1 are listed in the following table (run 028).

================================  =========================  =========================
Figure                            Release 1.1                Release 1.2, dense
================================  =========================  =========================
Die                               1295.52 x 1005.48 um       1204.32 x 933.66 um
Die area                          1,302,619 um2              1,124,425 um2
Utilization, floorplan / routed   55.9% / 66.7%              65.2% / 77.2%
Setup slack, func, slow           +0.870 ns                  +1.227 ns
Hold slack, fast                  +0.061 ns                  +0.089 ns
Bypass loop, slow / fast          +1.165 / +4.919 ns         +1.442 / +4.985 ns
Clock skew, port registers        0.148 ns, 0.069 ns         0.212 ns, 0.084 ns
Power, sustained FIR workload     22.98 mW                   22.82 mW
Static drop, VDD                  0.09% (1.08 mV)            0.094% (1.12 mV)
================================  =========================  =========================

6.3 Views
---------

The views of the derivative are built by ``make dense-views`` into
``build/dense/views`` and listed with their sha256 in
``views/1.2/MANIFEST.txt``, and its abstract and timing models are committed
in ``views/1.2/``. Every view differs from release 1.1, because the outline,
the pins' positions, the straps and the whole layout are new. The SDC keeps
its clocks and budgets, with the derivative's mean clock arrivals as notes,
and the scan chains keep their ten chains and lengths in a new order. ``doc/integration.rst`` section 16 gives what the chip changes
to take the derivative.

6.4 Open items
--------------

The open items of release 1.1 stand for the derivative: no metal fill, no
chip route against the abstract, the ring link's hold left to the chip, and
models valid for an sg13g2_buf_4 driver. The channel of the outbound SRAM
pair is 85.8% full, and the clock skew of the chosen leaf span is the
largest of the three spans tried, 0.047 ns above the smallest
(``runs/027-dense-floorplan.rst``).

7 Release 1.1
=============

7.1 Release
-----------

Release 1.1 of ``alc_cluster`` corrects the settings reload after a ring
reset with ``test_mode`` = 1 by a functional ECO of the 1.0 layout. It is
commit b86a73a (tag ``v1.1``). The RTL of release 1.0 (commit a6bb13f)
stays in ``rtl/``, and the fix and its tests are the patches
``eco/rtl.patch`` and ``eco/tb.patch``. ``make signoff`` from a clean
checkout of commit b86a73a (run 025) rebuilt both levels and ended with
SIGNOFF PASS for each: release 1.0 with its figures unchanged against
``runs/signoff.csv``, and the patched level with its frozen 1.0 layout.

7.2 Change
----------

With ``test_mode`` = 1 a ring reset alone left the settings in use as they
were, because the reload read the output of ``u_ring_clk_sync``, which rises
after the bypassed reset has closed the reload window. The compute side now
takes the default settings at the first rising ``clk`` edge after
``rst_ring_n`` rises (``doc/plan.rst``, section 10.2). With ``test_mode`` = 0
nothing changes. The change is metal-only: one input pin of the reload gate
moves to the net of the existing bypass mux, and only the two nets of that
pin are routed again on Metal1 to Metal3. Every cell, the fill, the clock
trees, the pins and the layers from Via3 up are those of release 1.0.

7.3 Changed views
-----------------

The views of release 1.1 are in ``views/`` and ``views/MANIFEST.txt``, and
those of release 1.0 in ``views/1.0/``. How each view changed is listed in the
following table.

=====================================  =========  ==================================================
View                                   Changed    Reason
=====================================  =========  ==================================================
``alc_cluster.gds``                    yes        two nets rerouted on Metal1 to Metal3
``alc_cluster.v``                      yes        one pin of cell ``_16724_`` on another net
``alc_cluster_<corner>.spef``          yes        parasitics of the two nets
``alc_cluster_<corner>.lib``           yes        ``rst_ring_n`` and ``test_mode`` setup against ``clk``
``alc_cluster.lef``                    no         pins and obstructions as in 1.0
``alc_cluster.sdc``                    no         clocks and budgets as in 1.0
``alc_cluster_scan_chains.txt``        no         no flop moved or changed
=====================================  =========  ==================================================

In the models, the setup arc of ``rst_ring_n`` against ``clk`` grows from
-0.73 to 1.99 ns at the slow corner (-0.35 to 0.63 ns fast), because with
``test_mode`` = 1 the pin now reaches the reload as data. The setup arc of
``test_mode`` grows from 1.23 to 2.28 ns (slow) for the same reason. The
hold arc of ``test_mode`` falls by up to 24 ps, the minimum period of
``clk_ring`` moves by 0.9 ps, and no other arc changes by more than 0.5 ps.

7.4 What the chip team updates
------------------------------

The chip takes the new GDS, netlist, SPEF and timing models. The LEF, the
SDC and the scan chain order are unchanged, so placement, routing and the
test program's chain files stay as they are. A test program that resets the
ring with ``test_mode`` = 1 must release ``rst_ring_n`` at least the setup
arc before a ``clk`` edge, and can expect the default settings from that
edge on. In func mode ``rst_ring_n`` stays an asynchronous reset through its
synchronizer.

7.5 Sign-off
------------

``make signoff`` from a clean checkout of commit b86a73a (run 025,
``runs/025-release-1.1-signoff.rst``) ended with SIGNOFF PASS at both levels.
Release 1.0 passed 31 checks with its 23 recorded figures and committed views
unchanged. The patched level ``alc_cluster_eco1`` passed 32 checks, among them
the frozen check against the 1.0 layout and the goals on its figures, and its
figures are listed in the following table.

================================  ===================================
Figure                            Value
================================  ===================================
Cells added, removed, resized     0, 0, 0
Cells moved, nets rerouted        0, 2
Setup slack, func, slow           +0.870 ns
Hold slack, fast                  +0.061 ns
Clock skew, port registers        0.148 ns, within 0.069 ns of the mean
Power, sustained FIR workload     22.98 mW
Static drop                       0.09% (1.08 mV)
DRC with extra rules, LVS         0 markers, clean
Coverage, mutants                 100% lines and branches, 30 of 30, 20 of 20
================================  ===================================

The open items of release 1.0 (section 3.4) stand, except the ring reset
with ``test_mode`` = 1, which this release corrects.

8 Release 1.0
=============

8.1 Release
-----------

Release 1.0 of ``alc_cluster`` is the signed-off hard macro of one VLIW
arithmetic cluster on IHP SG13G2, for a 7.5 ns compute clock and a 40 ns ring
clock. It is commit 193f37a (tag ``v1.0``). Its RTL is frozen at commit
a6bb13f, and its layout is that of commit 3c2188d, which builds the clock
trees by plan. ``make signoff`` from a clean checkout of commit 193f37a
(run 022) ended with SIGNOFF PASS, with 31 checks passed and none pending,
matched the figures recorded in ``runs/signoff.csv`` and rebuilt every view
byte for byte.

8.2 Delivered
-------------

The hand-off views are built by ``make views`` and listed with their sizes and
sha256 in ``views/1.0/MANIFEST.txt`` (11 files, 165 MB, of which the GDS is 34.0 MB
and the three SPEF files 41.6 MB each). They are listed in the following
table.

==========================================  =============================================
View                                        Contents
==========================================  =============================================
``alc_cluster.gds``                         layout, SRAM cells merged in
``alc_cluster.lef``                         abstract with pins, obstructions, supply pins
``alc_cluster.v``                           final netlist
``alc_cluster_{slow,typ,fast}.lib``         timing models of three corners
``alc_cluster_{slow,typ,fast}.spef``        extracted parasitics of three corners
``alc_cluster.sdc``                         clocks and port budgets of func and shift
``alc_cluster_scan_chains.txt``             order of the ten scan chains
==========================================  =============================================

The abstract and the timing models are also committed, now in ``views/1.0/``,
and sign-off fails when a rebuild differs from them. ``doc/integration.rst`` gives
the pins, clocks, budgets, resets, ring, scan, supply, power, fill and the
models' assumptions for the chip team.

8.3 Sign-off
------------

The main figures of run 022 are listed in the following table.

================================  ===================================
Figure                            Value
================================  ===================================
Setup slack, func, slow           +0.870 ns
Hold slack, fast                  +0.061 ns
Clock skew, port registers        0.148 ns, within 0.069 ns of the mean
Power, sustained FIR workload     22.98 mW
Static drop                       0.09% (1.08 mV)
DRC with extra rules, LVS         0 markers, clean
Coverage, mutants                 100% lines and branches, 30 of 30, 20 of 20
Die                               1295.52 x 1005.48 um
================================  ===================================

8.4 Open items
--------------

No sign-off item is pending. The macro holds no metal fill, so the PDK's
minimum density rules fail on every metal layer, and the chip's fill step
must fill its area. No chip route was tried against the abstract. A ring reset
with ``test_mode`` = 1 does not reload the compute side's default settings,
which release 1.1 corrects.
The hold of the ring link between clusters, and any clock driver weaker than
sg13g2_buf_4, are for the chip to time. The clock skew is sensitive to netlist
changes, and the trees must be judged again after one.
