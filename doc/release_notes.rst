==========================================
Thistledown-ALC cluster: release notes
==========================================

1 Release 2.2
=============

1.1 Release
-----------

Release 2.2 adds ``alc_cluster_eco4``, release 2.1 with a second ``clk``
synchronizer of the ring reset, the macro that the four-cluster chip should
take. The compute side now sees the ring in reset until the ring's own
reset has ended, which is after the ring's registers have cleared, so no
load of the settings in use reads those registers before or while they
clear. The RTL and testbench of release 2.1 get the patches of
``eco/settle`` in a copy made by ``make``, and the netlist is laid out again
with release 2.1's settings and constraints and filled with release 1.9's
plan. The ports, pins and outline are held to release 1.9's. It is commit
20f4e7f. The cell is named ``alc_cluster``. Its limits are release
1.9's. Releases 1.0 to 2.1 build as they are, and releases 2.1 and earlier
carry the fault of section 1.2, so release 2.2 supersedes them.

The layout, its sign-off and figures are in run 049
(``runs/049-settled-ring-reset.rst``), and ``make signoff`` of every level
from a clean checkout in run 050 (``runs/050-release-2.2-signoff.rst``).

1.2 Fault
---------

In release 2.1 the ring's registers clear at the second ``clk_ring`` edge
after ``rst_ring_n`` falls, while the compute side follows the pin. After a
short ring reset that edge comes once the compute side already sees the
ring out of reset, so a compute reset whose capture comes before the clear,
or in the ``clk`` cycle that holds it, loads the old settings or a mix of
old and default bits. With the toggle at 0 they stay in use until an
update, while a ring capture reads back the defaults. With the toggle at 1
the clear flips it and the defaults come into use a few cycles after the
clear, possibly after the ports have opened. In releases 2.0 and 2.1 the
shortest resets also had no margin against the synchronizers' windows
(``doc/design_review.rst`` section 14). The plan of the change is
``doc/plan.rst`` sections 10.2 and 24.

1.3 Test
--------

The run ``ring_capture`` gains six cases: the shortest ring reset inside a
compute reset whose capture comes before the ring's clear, inside one whose
capture is in the ``clk`` cycle of the clear, and followed by a compute
reset on its own, each with the toggle at 0 and at 1. After the ports open
each case checks that the defaults are in use (512 inbound beats taken) and
that a ring capture reads them back. On the RTL of release 2.1 three cases
fail at the ports (6 or 259 beats taken) and the settings checker finds the
old settings in use where the defaults are due. On the patched RTL every run
passes with both checkers at 6.25 and 7.5 ns (``make eco4-bench``).

1.4 Figures
-----------

The level's own sign-off (run 049) gives setup +0.325 ns at the slow corner,
hold +0.071 ns at the fast, ``power_mw`` 22.966 mW with the SRAM access
power, 20,347 synthesized cells and a static drop of 0.087% (1.04 mV). With the fill
in the extraction the own reports give setup +0.296 ns, hold +0.071 ns,
bypass loop +0.409 ns, setup at 1.1 and 1.2 times the capacitance +0.159 and
-0.091 ns against the aims of 0 and -0.192 ns, and 22.189 mW. The density
rules pass but ``TM2.c``, Metal2 at 35.71%. A short ring reset needs
``rst_ring_n`` to fall 0.160 ns before and rise 0.939 ns after the
``clk_ring`` edge that it spans, against the 2 ns of the rule. The figures
against release 2.1 and the arcs that differ are in ``doc/integration.rst``
section 26.

.. image:: images/alc_cluster_eco4_routed.png
   :alt: Routed filled macro of release 2.2

1.5 Open items
--------------

``TM2.c`` stays open as in release 1.9. The open items of release 2.1
other than its layout figures (section 2.5) stand for this release. The margins of the shortest resets and the late edge counts of
``doc/plan.rst`` section 10.2 are rules for the chip that no zero-delay run
checks. At zero delay the case with the capture in the clear's cycle also
passes on release 2.1, because the capture samples the register after the
clear. The new layout moves 199 of 425 arcs by more than 0.05 ns at the slow
corner against release 2.1. One placement seed was used.

2 Release 2.1
=============

2.1 Release
-----------

Release 2.1 adds ``alc_cluster_eco3``, release 2.0 with the ring reset in
two forms and the SRAM enables gated by the compute reset, superseded by
release 2.2. The ring's shift register, settings
register and update toggle clear at the second ``clk_ring`` edge of a ring
reset, after the compute side has stopped following the toggle, and the
settings in use load the defaults as constants when the ring reset ends, so
a ring reset never changes the data or the enable of that load between
edges. ``ring_out`` still goes to 0 at once. The RTL and testbench of
release 2.0 get the patches of ``eco/ring`` in a copy made by ``make``, the
netlist is laid out again with release 1.8's settings and a clock-tree skew
limit of 0.18 ns, and filled with release 1.9's plan. The ports, pins and
outline are held to release 1.9's. It is commit 1db97c7. The cell is named
``alc_cluster``. Its limits are release 1.9's. Releases 1.0 to 2.0 build as
they are and carry the fault of section 2.2, so release 2.1 supersedes them.

The layout, its sign-off and figures are in run 047
(``runs/047-ring-reset.rst``), and ``make signoff`` of every level from a
clean checkout in run 048 (``runs/048-release-2.1-signoff.rst``).

2.2 Fault
---------

In releases 1.0 to 2.0 the ring reset clears the ring's settings register,
the update toggle and the compute side's toggle synchronizer at once. A ring
reset that falls in the ``clk`` cycle of a capture of the settings in use
changes the data and the enable of that load between edges, so the settings
in use can take a mix of old, new and default bits, or a runt clock, until
the ring reset ends, and the flag clears of the update can act on some
flags only. In release 2.0 the clear of the clocked compute reset also
reaches the scratchpad enables through the datapath up to 1.114 ns after the
next ``clk`` edge at the slow corner, a path that no run had timed, so a
scratchpad could still take an access there with its address in transit.
The plan of the change is ``doc/plan.rst`` sections 10.2 and 23.

2.3 Test
--------

The run ``ring_capture`` shifts new settings with clear requests for the
three set flags, updates, and asserts ``rst_ring_n`` at 25 offsets from 2.9
``clk`` periods before the capture edge to 1.9 after it, for both toggle
values (50 ring resets). A checker bound to ``alc_settings`` fails a run in
which the load enable changes other than at a ``clk`` edge, or its data or
flag clears change inside a cycle that ends in an update capture, and checks
every value of the settings in use against the old and new settings during
the reset and the defaults from the third edge after the rise. On the RTL of
release 2.0 the run fails with 50 errors of its own and the checker's
(``capture ... changed 1 -> 0`` and ``ring_settings ... changed`` at the
moment of the fall). On the patched RTL every run passes with both checkers
at 6.25 and 7.5 ns, and 40 of the 50 resets take the new settings. The SRAM
checker also asserts that every SRAM is disabled at each edge from the third
after ``rst_n`` falls to the seventh after it rises, which the timing of the
clears rests on (``make eco3-bench``).

2.4 Figures
-----------

The level's own sign-off (run 047) gives setup +0.244 ns at the slow corner,
hold +0.062 ns at the fast, ``power_mw`` 23.212 mW with the SRAM access
power, 20,302 synthesized cells and a static drop of 0.112%. With the fill
in the extraction the own reports give setup +0.235 ns, hold +0.065 ns,
bypass loop +0.524 ns, setup at 1.1 and 1.2 times the capacitance +0.209 and
-0.010 ns against the aims of 0 and -0.192 ns, and 22.433 mW. The gate on
the scratchpad enables has +1.947 ns of setup and +0.833 ns of hold, and the
other scratchpad inputs hold +0.910 ns past the clear's edge. The density
rules pass but ``TM2.c``, Metal2 at 35.38%. The figures against release 2.0
and the arcs that differ are in ``doc/integration.rst`` section 25.

.. image:: images/alc_cluster_eco3_routed.png
   :alt: Routed filled macro of release 2.1

2.5 Open items
--------------

``TM2.c`` stays open as in release 1.9. A ring update that collides with the
capture after a compute reset, with a ring reset around it, is left to a
rule for the chip, as are the shortest ring reset, the power-up order and
the test-mode windows of ``doc/plan.rst`` section 10.2, which no zero-delay
run checks. The testbench never makes an SRAM access in the cycles that the
enable gate covers, so the gate rests on its timed path. The new layout
moves 212 of 425 arcs by more than 0.05 ns at the slow corner against
release 2.0, and its clock comes 0.154 ns later on the mean. One placement
seed was used.

3 Release 2.0
=============

3.1 Release
-----------

Release 2.0 adds ``alc_cluster_eco2``, release 1.9 with a clocked compute
reset, superseded by release 2.1. A second
synchronizer samples ``rst_n`` and drives the reset tree, so the clear of
every compute register but the three port flops starts at a ``clk`` edge
and no SRAM input changes between edges when ``rst_n`` falls, while the
ports still close at once. The RTL and testbench of release 1.9 get the
patches of ``eco/reset`` in a copy made by ``make``, the netlist is laid
out again with release 1.8's settings and filled with release 1.9's plan,
and the ports, pins and outline are held to release 1.9's. It is commit
3f83cb4. The cell is named ``alc_cluster``. Its limits are release
1.9's. Releases 1.0 to 1.9 build as they are, and each of them carries the
fault of section 3.2, so release 2.0 supersedes them all.

``make signoff`` from a clean checkout of commit 3f83cb4 (run 046,
``runs/046-release-2.0-signoff.rst``) rebuilt all eleven levels, the ten
after release 1.0 two at a time, in 7,628 s. Releases 1.0 to 1.8 ended with
SIGNOFF PASS. Releases 1.9 and 2.0 ended with SIGNOFF OPEN, each with
``TM2.c`` the one open item, listed in ``tb/pending`` by the specification.
Every manifest equals the views that the run built. Later commits change
only documents and run records. The layouts and their figures are in run
045 (``runs/045-clocked-reset.rst``).

3.2 Fault
---------

In releases 1.0 to 1.9 the compute reset tree is driven by a synchronizer
that ``rst_n`` clears at once, so every compute register clears when the
pin falls, each at its own time. A fall within about 1 ns of the edge that
ends a scratchpad write moves A_ADDR, A_BM and the enables inside the SRAM's
setup and hold windows, and the SRAM can write a row that the program never
addressed. A table that a program keeps across the reset is then wrong.
The plan of the change is ``doc/plan.rst`` sections 10.2 and 22, and its
review findings are in ``doc/design_review.rst`` section 13.

3.3 Test
--------

The run ``spad_reset`` fills both scratchpad banks, asserts ``rst_n`` at
nine offsets within the period and at two with ``test_mode`` = 1 during
writes, reads and pointer loads of both banks, and reads back all 1,024
halfwords after each reset. The project's own runs bind a checker to every
SRAM macro, which fails a run in which an SRAM input changes in func mode
other than at a rising A_CLK edge. On the RTL of release 1.9 the new run
fails with 98 such changes, the first an A_DIN of ``u_ibuf0`` and then the
A_ADDR of ``u_spad0`` and ``u_spad1``, each at the moment of a fall, and
every other run of the testbench fails as well except ``workload``. On the patched RTL all eleven
runs pass (``make eco2-bench``). Sign-off's bench runs ``spad_reset``
without the checker, which reaches inside the design.

3.4 Figures
-----------

The level's own sign-off (run 045) gives setup +0.264 ns at the slow
corner, hold +0.082 ns at the fast, ``power_mw`` 22.889 mW with the SRAM
access power, 20,161 synthesized cells and 70% starting utilization in
release 1.9's die. With the fill in the extraction the own reports give
setup +0.237 ns, hold +0.083 ns, bypass loop +0.386 ns, setup at 1.2 times
the capacitance -0.092 ns against the aim of -0.192 ns, and 22.128 mW. The
density rules pass but ``TM2.c``, Metal2 at 35.66%. The figures against
release 1.9 and the arcs that differ are in ``doc/integration.rst`` section
24.

.. image:: images/alc_cluster_eco2_routed.png
   :alt: Routed filled macro of release 2.0

3.5 Open items
--------------

``TM2.c`` stays open as in release 1.9. The ring reset is unchanged: the
ring's settings register clears at once, so a ring reset during a capture
of the settings in use can leave a mix of old and default settings, and the
chip must not assert it then. The clear of the clocked compute reset reaches
the scratchpad enables up to 1.114 ns after the next edge at the slow corner
(``doc/plan.rst`` section 22.1). With ``test_mode`` = 1 the clocked
synchronizer is bypassed with the others, and the chip must assert
``rst_n`` within the window of ``doc/integration.rst`` section 24.2, which
no zero-delay run can check. Release 2.1 mends the first two. Skew grows from 0.262 to 0.400 ns
at the slow corner (own figure), while the port-register spread falls from
0.155 to 0.119 ns. The new layout moves 127 of 425 arcs by more than
0.05 ns at the slow corner. One placement seed was used.

4 Release 1.9
=============

4.1 Release
-----------

Release 1.9 adds ``alc_cluster_compact_fill``, release 1.8 filled for
hand-off, superseded by release 2.0. Its cells,
wires, vias, pins, power grid, netlist and scan chains are those of release
1.8's routed database, and fill on Activ, GatPoly, Metal1 to Metal5 and
TopMetal1 meets every density rule of the kit but that of TopMetal2, which
the macro leaves to the chip. It is commit c78d645 (tag ``v1.9`` where the
repository keeps tags; the documents name the commit in any case). The
cell is named ``alc_cluster``. Its limits are those of release 1.8 with the
kit's density rules judged. Releases 1.0 to 1.8 are unchanged.

``make signoff`` from a clean checkout of commit c78d645 (run 044,
``runs/044-release-1.9-signoff.rst``) rebuilt all ten levels, the nine
after release 1.0 two at a time, in 6,419 s. Releases 1.0 to 1.8 ended
with SIGNOFF PASS. Release 1.9 ended with SIGNOFF OPEN: every check passes
but drc, whose one open item is the density of TopMetal2 (``TM2.c``),
listed in ``tb/pending`` by the specification. Every manifest equals the
views that the run built. Later commits change only documents and run
records. The fill plans, the closing layout and
its figures against release 1.8 are recorded in run 043
(``runs/043-fill-plans.rst``), the baseline in run 042, and the chip team's
notes are in ``doc/integration.rst`` section 23.

4.2 Fill
--------

The fill is a stage on release 1.8's routed database (``make
filled-stage``, settings in ``flow/compact_fill.tcl``). The router's fill
command draws the metal fill, held in the database and the DEF, and a
top-up fills the gaps that its grid leaves on the layers under their aims.
The front-end fill is drawn into the GDS where no cell is. Fill keeps off
the SRAMs on Metal1 to Metal5, 2.0 um from each signal pin on its layer,
and 1.0 um from the wires of the clock and port nets on Metal3 and above
and from the clock trunks on the layers next to theirs. The filled macro is
shown in the following pictures, whole and beside the west pins (Metal3
wires dark, Metal3 fill light).

.. image:: images/alc_cluster_compact_fill_routed.png
   :alt: Routed filled macro of release 1.9

.. image:: images/alc_cluster_compact_fill_detail.png
   :alt: Metal3 and its fill beside the west pins

The density of each layer before and after the fill is listed in the
following table (``make filled-density``, four windows of 800 um).

==========  ================  ================  ================
Layer       Limits            Release 1.8       Release 1.9
==========  ================  ================  ================
Activ       35 to 55%         35.66%            36.60%
GatPoly     at least 15%      17.87%            18.39%
Metal1      35 to 60%         34.11%            41.33%
Metal2      35 to 60%         17.50%            35.45%
Metal3      35 to 60%         21.47%            36.61%
Metal4      35 to 60%         18.68%            39.21%
Metal5      35 to 60%         8.73%             36.78%
Metal1 to   windows 25 to     8.27% worst       31.31% worst
Metal5      75%
TopMetal1   25 to 70%         7.23%             40.41%
TopMetal2   25 to 70%         0.00%             0.00%, the chip's
==========  ================  ================  ================

4.3 Timing and power with the fill
----------------------------------

Sign-off's extraction leaves the fill out, so its figures equal release
1.8's (``power_mw`` 23.066 mW with the access power, setup +0.220 ns, hold
+0.064 ns). The project's extraction takes the fill as capacitance to
ground, a bound, and adds 4.37% to the nets. With it, setup is +0.210 ns
at the slow corner and hold +0.064 ns at the fast, and the two mixed
bounds give +0.198 and +0.064 ns. The bypass loop keeps +0.476 ns, the
setup at 1.2 times the capacitance is -0.071 ns against the aim of
-0.192 ns, skew is 0.262 ns and port spread 0.155 ns, and the own power
estimate is 22.282 mW, 23.344 mW with the access power, under 24.0 mW.

4.4 Views
---------

The views are built by ``make filled-views`` into
``build/compact_fill/views`` and listed with their sha256 in
``views/1.9/MANIFEST.txt``, and the abstract and timing models are
committed in ``views/1.9/``. The abstract obstructs TopMetal1 as well as
Metal1 to Metal5, but for the supply straps, and the timing models carry
the fill: 27, 6 and 1 of 425 arcs are worse than release 1.8's by more than
0.05 ns at the slow, typical and fast corners.

4.5 Closed
----------

Release 1.9 meets the density rules on every layer that the macro owns,
which no earlier release did. The plan came first, with the baseline of
run 042, and its review findings are in ``doc/design_review.rst`` section
12. Of four fill plans, the one taken keeps the clock and port nets and the
clock trunks clear, which brought the setup at 1.2 times the capacitance
from -0.188 to -0.071 ns and the added power from 0.34 to 0.16 mW.

4.6 Open items
--------------

``TM2.c`` stays open: the specification leaves TopMetal2 to the chip, so
release 1.9 cannot reach SIGNOFF PASS under its limits, and the chip's fill
over the macro meets the rule. Sign-off times and weighs release 1.9
without the fill; its figures with the fill are the project's, with the
fill taken as grounded. Skew and port spread grow by 0.016 and 0.020 ns,
at the edge of their aim of 0.02 ns, and the port spread stays above the
0.1 ns aim of release 1.8. Metal2 keeps 0.45 points above its 35% minimum,
the most that the clearances allow. One fill grid was tried, and no fill
was tried over the SRAMs.

5 Release 1.8
=============

5.1 Release
-----------

Release 1.8 adds ``alc_cluster_compact``, the 160 MHz power revision of
release 1.6 laid out again at 70% starting utilization in a die of
1177.92 x 907.20 um (1,068,609 um2, width over height 1.2984), 5.0% smaller
than release 1.6's, superseded by releases 1.9 and 2.0.
It is commit ba1272a (tag ``v1.8`` where the repository keeps tags; the
documents name the commit in any case). The pins keep the sides and order
of release 1.6: the streams on the south edge, the VLIW word, stall, ring,
clocks, reset and test pins on the west edge. The cell is named
``alc_cluster``. Its RTL, testbench, clocks and port budgets are those of
release 1.6, its final netlist is proved equal to that RTL, and its limits
are those of release 1.6 with the die at most 1,069,000 um2 and a bound on
its aspect. Releases 1.0 to 1.7 are unchanged.

``make signoff`` from a clean checkout of commit ba1272a (run 041,
``runs/041-release-1.8-signoff.rst``) rebuilt all nine levels, the eight
after release 1.0 two at a time, and ended with SIGNOFF PASS for each,
every manifest equal to the views it built. The census, arrangements,
levers and closing layout are recorded in run 040
(``runs/040-compact-outline.rst``), and the chip team's notes are in
``doc/integration.rst`` section 22. Later commits change only documents and
run records.

5.2 Layout and power
--------------------

The stream pairs keep the south corners of release 1.6, and the scratchpad
pair stands in the north-east corner above the outbound pair, chosen from
three arrangements by their layouts (``doc/plan.rst`` section 20,
``runs/040-compact-outline.rst``): with the scratchpad pair centred on the
north edge as in release 1.6, global route left 118 gcell edges over
capacity beside its corner. The settings are in ``flow/compact.tcl``, and
the SRAMs are placed by ``flow/macros_compact.tcl``. The clock tree is built
of ``sg13g2_buf_2`` and ``buf_4`` at a leaf span of 100 um, which drew
0.72 mW less than release 1.6's tree on the same layout, and the straps
stand clear of the pairs' open ends. The level's sign-off adds the SRAM
access power as release 1.6 does.

The routed macro is shown in the following picture, with the scratchpad
and outbound pairs at the east edge and the stream pins between the south
pairs.

.. image:: images/alc_cluster_compact_routed.png
   :alt: Routed compact revision of release 1.8

The figures of release 1.6 and release 1.8 are compared in the following
table.

================================  =========================  =========================
Figure                            Release 1.6                Release 1.8
================================  =========================  =========================
Die                               1204.32 x 933.66 um,       1177.92 x 907.20 um,
                                  1,124,425 um2              1,068,609 um2
Standard cells in the rows        75.1%                      81.0%
Power, sign-off analysis          22.68 mW                   22.00 mW
Power with the access power       23.74 mW (goal 24.0)       23.07 mW (goal 24.0)
Power, idle (own simulation)      3.82 mW                    3.39 mW
Energy per FIR output, counted    1.19 nJ                    1.15 nJ
Setup slack, func, slow / fast    +0.311 / +1.540 ns         +0.220 / +1.530 ns
Hold slack, slow / fast           +0.284 / +0.061 ns         +0.276 / +0.064 ns
Bypass loop, slow / fast          +0.313 / +3.851 ns         +0.532 / +3.910 ns
Compute reset recovery / removal  +3.619 / +0.612 ns         +3.798 / +0.559 ns
Skew, port registers              0.282 ns, 0.077 ns         0.245 ns, 0.138 ns
Cells but fill                    25,699, 546,613 um2        26,290, 547,597 um2
Fill margin at 1.1 / 1.2 times    +0.073 / -0.151 ns         +0.188 / +0.020 ns
================================  =========================  =========================

5.3 Sign-off figures
--------------------

The targets of the level and the figures of run 041 are listed in the
following table.

===========================================  ================================  ==========================================
Target                                       Required                          Release 1.8, compact revision
===========================================  ================================  ==========================================
Die                                          at most 1,069,000 um2, width      1177.92 x 907.20 um, 1,068,609 um2, 1.2984
                                             over height 1.28 to 1.32
Pins                                         sides and order of release 1.6    68 stream pins south, 145 west
SRAMs                                        at least 296,900 um2              six 256 x 32
Power, sustained FIR workload at 6.25 ns     at most 24.0 mW with the SRAM     23.07 mW (analysis 22.00 mW plus 1.06 mW
                                             access power, aim 23.7 mW         of access power), 0.93 mW under the limit
Power, idle after reset                      reported                          3.39 mW
Energy per FIR output                        reported                          1.15 nJ
Compute clock, slow corner, 5% OCV           6.25 ns, setup uncertainty        setup slack +0.220 ns
                                             225 ps
Hold, fast corner                            hold uncertainty 50 ps            hold slack +0.064 ns
Bypass loop in one cycle                     slack >= 0 at both corners        +0.532 ns slow, +3.910 ns fast
Compute reset                                recovery and removal at both      +3.798 ns recovery slow, +0.559 ns removal
                                             corners                           fast
Port budgets                                 3.0 ns streams, 3.75 ns           met
                                             sequencer, 18 ns ring
Clock tree                                   clock slew <= 150 ps, port        64 ps, skew 0.245 ns, 1,320 buffers; port
                                             registers within 0.1 ns of the    registers within 0.138 ns, aim missed
                                             mean
Skew at leaf spans 50 um shorter and longer  moves by less than 0.05 ns        0.246, 0.245, 0.313 ns at 50, 100, 150 um
                                                                               (0.068 ns, aim missed)
Fill margin                                  setup >= 0 at 1.1 times the       +0.188 ns at 1.1, +0.020 ns at 1.2
                                             capacitance, no worse than
                                             -0.192 ns at 1.2
FIR, 16 taps Q15                             <= 8 cycles per output            8.0 at 6.25 ns
VLIW issue                                   1 word per cycle                  1.0
Static IR drop                               <= 3% per rail                    0.104% (1.24 mV)
DRC with the extra rules, LVS, antennas      clean                             0 markers, clean, 0
Coverage                                     90% lines and branches            100%, 100%
Mutants                                      85% of 30, 70% of 20              30 of 30 and 18 of 20 caught, the 2
                                                                               equivalent survivors of release 1.3
Equivalence                                  final netlist against the RTL     proved
===========================================  ================================  ==========================================

5.4 Views
---------

The views are built by ``make compact-views`` into ``build/compact/views``
and listed with their sha256 in ``views/1.8/MANIFEST.txt``, and the
abstract and timing models are committed in ``views/1.8/``.
``doc/integration.rst`` section 22 gives the outline and pins against
release 1.6, the arcs that differ and what a chip changes.

5.5 Closed
----------

Release 1.8 closed the 160 MHz macro in a die 5.0% smaller than release
1.6's with SIGNOFF PASS at 23.07 mW, 0.93 mW under its limit (run 040).
The plan came first with a census of the cells that release 1.6's layout
added, by class, stage and cause (``make census``), and its review findings
are in ``doc/design_review.rst`` section 11. The floorplan check holds the
straps 30 um clear of the pairs' open ends where a level asks for it.
``make signoff`` runs the levels after release 1.0 two at a time.

5.6 Open items
--------------

The port registers of ``clk`` lie 0.138 ns from their mean at the slow
corner, against the aim of 0.1 ns: the inbound port register
``u_inbound.beat_q`` arrives late, and the VLIW port registers beside the
clock pin arrive early. Release 1.6's tree kept them within 0.102 ns on the
same arrangement at 0.72 mW more, over the power aim (run 040). The skew
moves by 0.068 ns between leaf spans of 100 and 150 um, against the aim of
0.05 ns. The clock comes about 0.21 ns later than in release 1.6, so the
hold arcs of ``vliw_word`` and ``test_mode`` and the clock-to-output arcs
grow (``doc/integration.rst`` section 22.4). One placement seed was used,
and glitch power is counted in no figure. The two equivalent survivors of
the control draw of release 1.3 survive here too.

6 Release 1.7
=============

6.1 Release
-----------

Release 1.7 adds ``alc_cluster_tall``, the 160 MHz macro of release 1.6 in
a tall outline (929.28 x 1209.60 um, height over width 1.3017) for a chip
that stacks its clusters in columns beside a vertical stream register file.
It is commit e65fc5a (tag ``v1.7`` where the repository keeps tags; the
documents name the commit in any case). The streams (``sin_*``, ``sout_*``)
lie on the east edge, and the VLIW word, stall, ring, clocks, reset and test
pins on the west edge. The chip's east column places the macro mirrored
about its vertical axis (MY), which the abstract allows (``SYMMETRY Y``) and
the straps keep, because they stand symmetric about that axis. The cell is
named ``alc_cluster``. Its RTL, testbench, clocks and port budgets are those
of release 1.6, its final netlist is proved equal to that RTL, and its
limits are those of release 1.6 with a bound on the die's aspect. Releases
1.0 to 1.6 are unchanged.

``make signoff`` from a clean checkout of commit e65fc5a (run 039,
``runs/039-release-1.7-signoff.rst``) rebuilt all eight levels in 8,178 s
and ended with SIGNOFF PASS for each, every manifest equal to the views it
built. The arrangements, levers and closing layout are recorded in run 038
(``runs/038-tall-outline.rst``), and the chip team's notes are in
``doc/integration.rst`` section 21. Later commits change only documents and
run records.

6.2 Layout and power
--------------------

The six SRAMs stand in one column at the east edge, from the north the
scratchpad pair, the inbound pair, the stream pocket and the outbound pair,
chosen from three arrangements by their layouts (``doc/plan.rst`` section
19, ``runs/038-tall-outline.rst``). The settings are in ``flow/tall.tcl``,
and the SRAMs and pins are placed by ``flow/macros_tall.tcl`` and
``flow/pins_tall.tcl``. The clock tree is that of release 1.6 at a leaf span
of 100 um. The level's sign-off adds the SRAM access power as release 1.6
does.

The routed macro is shown in the following picture, with its SRAMs in one
column at the east edge and its stream pins between the inbound and
outbound pairs.

.. image:: images/alc_cluster_tall_routed.png
   :alt: Routed tall derivative of release 1.7

The figures of release 1.6 and release 1.7 are compared in the following
table.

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

6.3 Sign-off figures
--------------------

The targets of the level and the figures of run 039 are listed in the
following table.

===========================================  ================================  ==========================================
Target                                       Required                          Release 1.7, tall derivative
===========================================  ================================  ==========================================
Die                                          at most 1,125,000 um2, height     929.28 x 1209.60 um, 1,124,057 um2, 1.3017
                                             over width 1.28 to 1.32
Pins                                         streams east, the rest west;      68 stream pins east, 145 west, all Metal3;
                                             placeable in R0 and MY            straps symmetric, ``SYMMETRY Y``
SRAMs                                        at least 296,900 um2              six 256 x 32
Power, sustained FIR workload at 6.25 ns     at most 24.0 mW with the SRAM     23.39 mW (analysis 22.32 mW plus 1.06 mW
                                             access power, aim 23.7 mW         of access power), 0.61 mW under the limit
Power, idle after reset                      reported                          3.63 mW
Energy per FIR output                        reported                          1.17 nJ
Compute clock, slow corner, 5% OCV           6.25 ns, setup uncertainty        setup slack +0.374 ns
                                             225 ps
Hold, fast corner                            hold uncertainty 50 ps            hold slack +0.088 ns
Bypass loop in one cycle                     slack >= 0 at both corners        +0.409 ns slow, +3.905 ns fast
Compute reset                                recovery and removal at both      +3.798 ns recovery slow, +0.551 ns removal
                                             corners                           fast
Port budgets                                 3.0 ns streams, 3.75 ns           met
                                             sequencer, 18 ns ring
Clock tree                                   clock slew <= 150 ps, port        61 ps, skew 0.202 ns, 1,240 buffers; port
                                             registers within 0.1 ns of the    registers within 0.112 ns, aim missed
                                             mean
Skew at leaf spans 50 um shorter and longer  moves by less than 0.05 ns        0.189, 0.202, 0.193 ns at 50, 100, 150 um
                                                                               (0.013 ns)
Fill margin                                  setup >= 0 at 1.1 times the       +0.188 ns at 1.1, -0.016 ns at 1.2
                                             capacitance, no worse than
                                             -0.192 ns at 1.2
FIR, 16 taps Q15                             <= 8 cycles per output            8.0 at 6.25 ns
VLIW issue                                   1 word per cycle                  1.0
Static IR drop                               <= 3% per rail                    0.153% (1.84 mV)
DRC with the extra rules, LVS, antennas      clean                             0 markers, clean, 0
Coverage                                     90% lines and branches            100%, 100%
Mutants                                      85% of 30, 70% of 20              30 of 30 and 18 of 20 caught, the 2
                                                                               equivalent survivors of release 1.3
Equivalence                                  final netlist against the RTL     proved
===========================================  ================================  ==========================================

6.4 Views
---------

The views are built by ``make tall-views`` into ``build/tall/views`` and
listed with their sha256 in ``views/1.7/MANIFEST.txt``, and the abstract and
timing models are committed in ``views/1.7/``. The abstract declares
``SYMMETRY Y``. ``doc/integration.rst`` section 21 gives the pins and straps
in R0 and MY, the arcs that differ from release 1.6 and what a chip changes.

6.5 Closed
----------

Release 1.7 closed the 160 MHz macro in a tall outline with its streams on
the east edge, placeable as drawn and mirrored, with SIGNOFF PASS at
23.39 mW (run 038). The plan of its edges, outline, arrangements, grid and
trees came first, with its review findings in ``doc/design_review.rst``
section 10. The floorplan check takes its pin sides and die aspect from the
settings and fails on a macro off the row grid, a pin beside an SRAM or a
strap without its mirror image. Path classes are reported at placement and
after the trees, and the own power estimate runs at placement.

6.6 Open items
--------------

The stream port registers arrive 0.112 ns after the mean of the port
registers at the slow corner, against the aim of 0.1 ns (0.054 ns typical,
0.036 ns fast). The layouts that kept them within 0.06 ns drew 0.6 to
0.7 mW more (run 038). One placement seed was used, neighbouring trials
differ by up to 0.7 mW, and glitch power is counted in no figure. The timing
models differ from release 1.6's (``doc/integration.rst`` section 21.4),
because the pins lie elsewhere. Arrangement B of the plan was not routed.
The two equivalent survivors of the control draw of release 1.3 survive here
too.

7 Release 1.6
=============

7.1 Release
-----------

Release 1.6 adds ``alc_cluster_fast_b``, a revision of the 160 MHz macro of
release 1.4 that a chip places in its stead with no other change to its
floorplan: the cell ``alc_cluster``, the outline, the pins with their
layers and rectangles, and the straps are those of release 1.4
(``make fastb-check-pins`` compares its abstract with
``views/1.4/alc_cluster.lef``). It is commit 8d05918 (tag ``v1.6`` where the
repository keeps tags; the documents name the commit in any case). It
supersedes release 1.4, whose power, with the SRAM accesses counted one by
one, is about 24.58 mW, above its limit of 24.0 mW. Its RTL and testbench
are those of release 1.4, unchanged, and its limits are those of release
1.4. Releases 1.0 to 1.5 are unchanged and rebuild byte for byte.

``make signoff`` from a clean checkout of commit 8d05918 (run 037,
``runs/037-release-1.6-signoff.rst``) rebuilt all seven levels in 6,904 s
and ended with SIGNOFF PASS for each, every manifest equal to the views it
built. The trials and closing layout are recorded in run 036
(``runs/036-power-revision.rst``), and the chip team's notes are in
``doc/integration.rst`` section 20. Later commits change only documents and
run records.

7.2 Power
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
the ECO at 1.2 times the capacitance (settings in ``flow/fast_b.tcl``).
The reset tree stays.

The routed macro, in the outline of release 1.4, is shown in the following
picture.

.. image:: images/alc_cluster_fast_b_routed.png
   :alt: Routed power revision of release 1.6

7.3 Sign-off figures
--------------------

The targets of the level and the figures of run 037 are listed in the
following table.

===========================================  ================================  ==========================================
Target                                       Required                          Release 1.6, power revision of the 160 MHz
                                                                               macro
===========================================  ================================  ==========================================
Die, pins, straps                            those of release 1.4, at most     1204.32 x 933.66 um, 1,124,425 um2;
                                             1,125,000 um2                     abstract's pins and size equal to 1.4
SRAMs                                        at least 296,900 um2              six 256 x 32
Power, sustained FIR workload at 6.25 ns     at most 24.0 mW with the SRAM     23.74 mW (analysis 22.68 mW plus 1.06 mW
                                             access power                      of access power; clock 5.47, registers
                                                                               10.98, logic 6.07, SRAMs 1.22)
Power, idle after reset                      reported                          3.82 mW
Energy per FIR output                        reported                          1.19 nJ
Compute clock, slow corner, 5% OCV           6.25 ns, setup uncertainty        setup slack +0.311 ns
                                             225 ps
Hold, fast corner                            hold uncertainty 50 ps            hold slack +0.061 ns
Bypass loop in one cycle                     slack >= 0 at both corners        +0.313 ns slow, +3.851 ns fast
Compute reset                                recovery and removal at both      +3.619 ns recovery slow, +0.612 ns removal
                                             corners                           fast
Port budgets                                 3.0 ns streams, 3.75 ns           met, port registers within 0.077 ns of the
                                             sequencer, 18 ns ring             mean
Clock tree                                   clock slew <= 150 ps, port        60 ps, skew 0.282 ns, 1,121 buffers
                                             registers within 0.1 ns
Skew at leaf spans 50 um shorter and longer  moves by less than 0.05 ns        0.251, 0.282, 0.241 ns at 100, 150, 200 um
                                                                               (0.041 ns)
Fill margin                                  setup >= 0 at 1.1 times the       +0.073 ns at 1.1, -0.151 ns at 1.2
                                             capacitance, no worse than
                                             -0.192 ns at 1.2
FIR, 16 taps Q15                             <= 8 cycles per output            8.0 at 6.25 ns
VLIW issue                                   1 word per cycle                  1.0
Static IR drop                               <= 3% per rail                    0.187% (2.25 mV)
DRC with the extra rules, LVS, antennas      clean                             0 markers, clean, 0
Coverage                                     90% lines and branches            100%, 100%
Mutants                                      85% of 30, 70% of 20              30 of 30 and 18 of 20 caught, the 2
                                                                               equivalent survivors of release 1.3
Equivalence                                  final netlist against the RTL     proved
===========================================  ================================  ==========================================

7.4 Power of every level
------------------------

The power of every level with a power limit, as signed off and with the
SRAM accesses counted one by one, is listed in the following table. The
counted figure is the sign-off total plus the counted access power less the
analysis's own weighing of the same conditions (run 036 section 4).

==============================================  ========  ==========================  ========================================
Level                                           Limit     Sign-off                    With the access count
==============================================  ========  ==========================  ========================================
Release 1.3, low power, 7.5 ns                  20.0 mW   18.88 mW                    19.76 mW
Release 1.4, 160 MHz                            24.0 mW   23.52 mW                    24.58 mW, above the limit; superseded by
                                                                                      1.6
Release 1.5, scratchpad derivative, 7.5 ns      20.0 mW   19.86 mW, count included    19.86 mW
Release 1.6, power revision, 6.25 ns            24.0 mW   23.74 mW, count included    23.74 mW
Release 1.7, tall derivative, 6.25 ns           24.0 mW   23.39 mW, count included    23.39 mW
==============================================  ========  ==========================  ========================================

7.5 Views
---------

The views are built by ``make fastb-views`` into ``build/fastb/views`` and
listed with their sha256 in ``views/1.6/MANIFEST.txt``, and the abstract and
timing models are committed in ``views/1.6/``. The abstract's pins and size
equal those of ``views/1.4`` (``make fastb-check-pins``). The timing models
differ from release 1.4's; ``doc/integration.rst`` section 20 lists the
arcs that change and what the chip times again.

7.6 Closed
----------

Release 1.6 closed the 160 MHz macro within its power limit with the SRAM
access power counted, with SIGNOFF PASS at 23.74 mW, pin for pin in place of
release 1.4 (run 036). The plan of its levers came first, with its review
findings in ``doc/design_review.rst`` section 9. One method gives the
counted power of every level. The fill margin became a check with aims
among the own checks of releases 1.4, 1.5 and 1.6, and an abstract's pins
and the timing-model arcs can be compared with a released macro's.

7.7 Open items
--------------

The power keeps 0.26 mW under its limit, 0.04 mW short of the aim of
0.3 mW for glitch power and a second seed, which no figure counts; one seed
was tried. The timing models differ from release 1.4's
(``doc/integration.rst`` section 20.4): the ``vliw_word`` hold arcs grow by
up to 0.149 ns at the fast corner, so a chip closed against the 1.4 models
times again. The share of the SRAMs' sign-off power that the analysis puts
on their clock pins is not measured apart from their input pins. The fill
margin at 1.2 times the capacitance is -0.151 ns. The two equivalent
survivors of the control draw of release 1.3 survive here too.

8 Release 1.5
=============

8.1 Release
-----------

Release 1.5 adds ``alc_cluster_sp512``, the low-power macro of release 1.3
with each scratchpad bank on an ``RM_IHPSG13_1P_512x32_c2_bm_bist``, so that
each bank holds 1,024 halfwords, at the 133 MHz (7.5 ns) of release 1.3 in an
outline of its own derived at 65% starting utilization (``doc/plan.rst``,
section 17; settings in ``flow/sp512.tcl``). It is commit a3b42e3 (tag
``v1.5`` where the repository keeps tags; the documents name the commit in
any case). Its cell is named ``alc_cluster``, with the ports and pin order
of the earlier macros. Its RTL is that of release 1.3 with 10-bit scratchpad
pointers and bounds and a 91-bit ring (``sp512/rtl.patch``), and its
testbench is the locked testbench with the changes that the depth requires
and the new tests of ``sp512/`` (``sp512/tb.patch``,
``sp512/alc_sp512_tests.sv``). Releases 1.0 to 1.4 are unchanged and
rebuild byte for byte.

``make signoff`` from a clean checkout of commit a3b42e3 (run 035,
``runs/035-release-1.5-signoff.rst``) rebuilt all six levels and ended with
SIGNOFF PASS for each. The layout and trials are recorded in run 034
(``runs/034-scratchpad-derivative.rst``), and the chip team's notes are in
``doc/integration.rst`` section 19.

8.2 Function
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

8.3 Layout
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

The routed macro, with its two 512 x 32 banks side by side at the north
edge, is shown in the following picture.

.. image:: images/alc_cluster_sp512_routed.png
   :alt: Routed scratchpad derivative of release 1.5

8.4 SRAM access energy
----------------------

The sign-off's power analysis weighs each SRAM's access energy by the
enables' own probabilities, as if they were independent. Counted access by
access (``make sram-energy``), the stream SRAMs draw 0.951 mW on the
workload at 7.5 ns, against the 0.130 mW that the sign-off of release 1.3
reports. The derivative's sign-off adds the difference to each stream SRAM,
so its 19.86 mW includes it (``make sp512-sram-energy``). Counted the same
way, release 1.3 draws about 19.76 mW, below its limit, and release 1.4
about 24.58 mW, above its limit of 24.0 mW, although its sign-off passed
with 23.52 mW. The released figures and views are unchanged, and release
1.6 supersedes release 1.4.

8.5 Sign-off figures
--------------------

The targets of the level and the figures of run 035 are listed in the
following table.

===========================================  ================================  ==========================================
Target                                       Required                          Release 1.5, scratchpad derivative
===========================================  ================================  ==========================================
Die                                          at most 1,241,000 um2             1266.24 x 979.02 um, 1,239,674 um2
SRAMs                                        at least 357,300 um2              four 256 x 32 and two 512 x 32,
                                                                               357,394 um2
Scratchpad                                   at least 1,024 halfwords a bank   1,024 (``FIGURE sp_bank_halfwords``), 512
                                                                               on an RTL whose pointer keeps 9 bits
Starting utilization                         65%, aspect 1.3:1                 65.2%
Power, sustained FIR workload                at most 20.0 mW                   19.86 mW with the SRAM access power (clock
                                                                               4.99, registers 9.17, logic 4.68, SRAMs
                                                                               1.01)
Power, idle after reset                      reported                          3.60 mW
Energy per FIR output                        reported                          1.19 nJ
Compute clock, slow corner, 5% OCV           7.5 ns, setup uncertainty 225 ps  setup slack +0.360 ns; scratchpad read
                                                                               +0.355 ns
Hold, fast corner                            hold uncertainty 50 ps            hold slack +0.105 ns
Bypass loop in one cycle                     slack >= 0 at both corners        +0.639 ns slow, +4.782 ns fast
Port budgets                                 3.0 ns streams, 3.75 ns           met, port registers within 0.081 ns of the
                                             sequencer, 18 ns ring             mean
Clock tree                                   clock slew <= 150 ps, port        58 ps, skew 0.138 ns, 1,139 buffers
                                             registers within 0.1 ns
Skew at leaf spans 50 um shorter and longer  moves by less than 0.05 ns        0.129, 0.138, 0.137 ns at 150, 200, 250 um
                                                                               (0.009 ns)
Fill margin                                  setup >= 0 with every             +0.255 ns at 1.1, +0.050 ns at 1.2
                                             capacitance 20% higher
FIR, 16 taps Q15                             <= 8 cycles per output            8.0, also with the coefficients at
                                                                               halfwords 520 to 535
VLIW issue                                   1 word per cycle                  1.0
Static IR drop                               <= 3% per rail                    0.094% (1.13 mV)
DRC with the extra rules, LVS, antennas      clean                             0 markers, clean, 0
Coverage                                     90% lines and branches            100%, 100%
Mutants                                      85% of 30, 70% of 20              30 of 30 and 18 of 20 caught, the 2
                                                                               equivalent survivors of release 1.3
Equivalence                                  final netlist against the RTL     proved
===========================================  ================================  ==========================================

8.6 Views
---------

The views are built by ``make sp512-views`` into ``build/sp512/views`` and
listed with their sha256 in ``views/1.5/MANIFEST.txt``, and the abstract and
timing models are committed in ``views/1.5/``. ``doc/integration.rst``
section 19 gives the outline, pins, model arcs and what the chip changes.

8.7 Closed
----------

Release 1.5 closed the scratchpad derivative with SIGNOFF PASS at 19.86 mW
and 1,024 halfwords a bank (run 034). Its ring map, pointer and bound rules
were written into the specification first, with their review findings in
``doc/design_review.rst`` section 8. The model's bank depth became a
parameter, tested at both depths. The flow and checks take several SRAM
cells and three scratchpad arrangements, the SRAM access energy has an own
count, a repair stage gives a port its buffer back, and the layout stages
follow every settings file that their settings source.

8.8 Open items
--------------

Release 1.4's power exceeds its limit when the SRAM accesses are counted.
The derivative keeps 0.145 mW of power margin and +0.050 ns of setup slack
with every capacitance 20% higher, and its scratchpad read (+0.355 ns) is
its worst path. One seed was tried. The two equivalent survivors of the
control draw of release 1.3 survive here too. The derivative's RTL is not
compared with an earlier release by lockstep, because its ring map differs.

9 Release 1.4
=============

Release 1.4 is superseded by release 1.6. Its sign-off power of 23.52 mW
leaves out most of the SRAM access power; counted access by access it
draws about 24.58 mW, above its limit of 24.0 mW (run 036 section 4).

9.1 Release
-----------

Release 1.4 adds ``alc_cluster_fast``, the low-power macro of release 1.3
closed with the compute clock at 6.25 ns (160 MHz), in the same outline and
with the same pins and straps (``doc/plan.rst``, section 16; settings in
``flow/fast.tcl``, constraints in ``constraints/alc_cluster_fast.sdc``). It
is commit fb85fae (tag ``v1.4`` where the repository keeps tags). Its cell
is named ``alc_cluster``, and its RTL and testbench are those of release
1.3, unchanged; the level's design description runs every bench run, the
power workload among them, at 6.25 ns. The ring clock, the shift clock and
the port budgets in nanoseconds are those of release 1.3, and the power
limit is 24.0 mW, the energy budget of release 1.3 at the new clock.

Releases 1.0 to 1.3 are unchanged. The RTL of release 1.0 stays in ``rtl/``
(frozen at commit a6bb13f), the 1.1 fix and its tests and the 1.3 power
changes are patches in ``eco/`` and ``lp/``, and their layouts rebuild byte
for byte. The views of the 160 MHz macro are in ``views/1.4/``, those of the
low-power macro in ``views/1.3/``, of the dense macro in ``views/1.2/``, of
release 1.1 in ``views/`` and of release 1.0 in ``views/1.0/``, each with its
``MANIFEST.txt``. At this release a chip could place any of the macros of
releases 1.1 to 1.4, since all keep the cell name ``alc_cluster``. ``make
signoff`` from a clean checkout of commit fb85fae (run 033,
``runs/033-release-1.4-signoff.rst``) rebuilt all five levels and ended with
SIGNOFF PASS for each.

9.2 Closing at 160 MHz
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

The routed macro is shown in the following picture.

.. image:: images/alc_cluster_fast_routed.png
   :alt: Routed 160 MHz macro of release 1.4

9.3 Sign-off figures of releases 1.1 to 1.4
-------------------------------------------

The figures of this section come from run 033, ``make signoff`` from a clean
checkout of commit fb85fae, which rebuilt all five levels and ended with
SIGNOFF PASS for each (``runs/033-release-1.4-signoff.rst``): releases 1.0
to 1.3 with their figures unchanged against ``runs/signoff.csv``, then the
160 MHz macro against its own recorded figures
(``runs/032-speed-grade.rst``). The chip team's notes are in
``doc/integration.rst`` (section 16 for the dense macro, 17 for the
low-power macro, 18 for the 160 MHz macro). Idle power comes from the
project's own simulation of each final netlist (``make fast-power-idle``,
``make lp-power-idle``, ``make dense-power-idle``). The skew at the leaf
spans of release 1.2 comes from run 027, that of release 1.3 from run 029
and that of release 1.4 from run 032. The loop figures of every level come
from the loop report that starts at every register launching into the loop
cycle (run 031), which gives lower figures than the releases first stated.
Later commits change only documents, run records, and one line of
``tools/log_errors.txt`` that fails a layout step on a crosstalk flag of a
set or reset net; every level rebuilds byte for byte with it (run 032
section 3).

The targets and the figures of the four levels are listed in the following
table.

===========================================  ========================  ======================  ======================  ======================  ======================
Target                                       Required                  Release 1.1             Release 1.2, dense      Release 1.3, low power  Release 1.4, 160 MHz
===========================================  ========================  ======================  ======================  ======================  ======================
Die                                          at most 1,302,620 um2     1295.52 x 1005.48 um,   1204.32 x 933.66 um,    same outline,           same outline,
                                             (1.1), at most            1,302,619 um2           1,124,425 um2           1,124,425 um2           1,124,425 um2
                                             1,125,000 um2 (dense,
                                             low power, 160 MHz)
Starting utilization                         56% (1.1), 65% (dense),   55.9%                   65.2%                   66.4%                   66.4%
                                             aspect 1.3:1
Power, sustained FIR workload                at most 20.0 mW (low      22.98 mW (clock 5.23,   22.82 mW (4.92, 13.01,  18.88 mW (4.68, 9.09,   23.52 mW at 6.25 ns
                                             power), at most 24.0 mW   registers 12.96, logic  4.77, 0.13)             4.98, 0.13)             (6.23, 10.97, 6.16,
                                             at 6.25 ns (160 MHz),     4.66, SRAMs 0.13)                                                       0.16)
                                             reported otherwise
Power, idle after reset                      reported                  not run                 4.74 mW                 3.37 mW                 4.41 mW at 6.25 ns
Energy per FIR output                        reported                  1.38 nJ                 1.37 nJ                 1.13 nJ                 1.18 nJ
Compute clock, slow corner, 5% OCV           7.5 ns (6.25 ns for       setup slack +0.870 ns   +1.227 ns               +0.913 ns               6.25 ns: +0.354 ns
                                             1.4), setup uncertainty
                                             225 ps
Hold, fast corner                            hold uncertainty 50 ps    hold slack +0.061 ns    +0.089 ns               +0.080 ns               +0.084 ns
Ring clock                                   40 ns, asynchronous to    met in func and shift   met in func and shift   met in func and shift   met in func and shift
                                             clk
Bypass loop in one cycle, no exception       slack >= 0 at both        +1.021 ns slow,         +1.410, +4.985 ns       +1.028, +4.964 ns       +0.389 ns slow,
                                             corners, from every       +4.919 ns fast (first   (first +1.442)          (first +1.534)          +3.845 ns fast
                                             launch register           stated +1.165)
Port budgets                                 3.0 ns streams, 3.75 ns   met, port registers     met, within 0.084 ns    met, within 0.035 ns    met at 6.25 ns, within
                                             sequencer, 18 ns ring     within 0.069 ns of the                                                  0.052 ns
                                                                       mean
Clock tree                                   clock slew <= 150 ps,     67 ps, skew 0.148 ns,   69 ps, skew 0.212 ns,   64 ps, skew 0.171 ns,   65 ps, skew 0.155 ns,
                                             port registers within     996 buffers             967 buffers             932 buffers             982 buffers
                                             0.5 ns
Skew at leaf spans 50 um shorter and longer  moves by less than        not run                 0.165, 0.212, 0.185 ns  0.166, 0.171, 0.200 ns  0.142, 0.155, 0.173 ns
                                             0.05 ns (dense, low                               at 200, 250, 300 um     at 150, 200, 250 um     at 150, 200, 250 um
                                             power, 160 MHz)                                   (0.047 ns)              (0.029 ns)              (0.018 ns)
FIR, 16 taps Q15                             <= 8 cycles per output    8.0 (1920 cycles, 240   8.0                     8.0                     8.0 at 6.25 ns
                                                                       outputs)
VLIW issue                                   1 word per cycle          1.0 (1920 words in      1.0                     1.0                     1.0
                                                                       1920 cycles)
Static IR drop                               <= 3% per rail            0.09% (1.08 mV)         0.094% (1.12 mV)        0.118% (1.42 mV)        0.104% (1.25 mV)
Layers                                       signals Metal1 to         as required, TopMetal2  as required             as required             as required
                                             Metal5, grid Metal5 and   unused
                                             TopMetal1
DRC with the extra rules, LVS, antennas      clean                     0 markers, clean, 0     0 markers, clean, 0     0 markers, clean, 0     0 markers, clean, 0
Coverage                                     90% lines and branches    100%, 100%              100%, 100%              100%, 100%              100%, 100% at 6.25 ns
Mutants                                      85% of 30, 70% of 20      30 of 30 and 20 of 20   30 of 30 and 20 of 20   30 of 30 and 18 of 20   30 of 30 and 18 of 20
                                                                       caught, 0 surviving     caught, 0 surviving     caught, 2 surviving,    caught, the same 2
                                                                       (table below)                                   both equivalent         surviving
Ring reset with ``test_mode`` = 1            defaults from the 1st     run ``testmode``        same RTL and bench      same bench, RTL of 1.1  same bench at 6.25 ns
                                             ``clk`` edge after        passes (fails on the                            with the power changes
                                             ``rst_ring_n`` rises      1.0 RTL)
Registers against release 1.1                same content in every     not applicable          same RTL                333 registers, ports    RTL of 1.3; lockstep
                                             cycle (low power,                                                         and SRAM pins equal     equal over
                                             160 MHz)                                                                  over 1,000,000          1,000,000 cycles at
                                                                                                                       lockstep cycles; not    6.25 ns
                                                                                                                       proved
ECO on the 1.0 layout (1.1)                  metal-only, trees, pins   0 cells added,          not applicable          not applicable          not applicable
                                             and placement kept        removed, resized or
                                                                       moved, 2 nets rerouted
Size                                         planned about 17,200      17,072 cells without    17,072                  18,449 (20,191 with     18,418 (20,162 with
                                             cells (``doc/plan.rst``,  buffers and ties                                buffers and ties)       buffers and ties)
                                             11.1; the limits take     (patched RTL)
                                             34,400, with at most 1.5
                                             times it synthesized)
===========================================  ========================  ======================  ======================  ======================  ======================

9.4 Mutants
-----------

The mutant figures of run 033 (and of runs 035 and 037 for releases 1.5 and
1.6, which gave the same figures for the earlier levels) are listed in the
following table as caught, proved equivalent and surviving.

============================================  ==================  ==================
Level                                         All modules (30)    Control logic (20)
============================================  ==================  ==================
Release 1.0                                   30, 1, 0            20, 2, 0
Release 1.1 ECO level                         30, 1, 0            20, 2, 0
Release 1.2, dense                            30, 1, 0            20, 2, 0
Release 1.3, low power                        30, 1, 0            18, 1, 2
Release 1.4, 160 MHz                          30, 1, 0            18, 1, 2
Release 1.5, scratchpad derivative (run 035)  30, 1, 0            18, 1, 2
Release 1.6, power revision (run 037)         30, 1, 0            18, 1, 2
Release 1.7, tall derivative (run 039)        30, 1, 0            18, 1, 2
============================================  ==================  ==================

The two survivors of the low-power level, and of the 160 MHz level on the
same RTL, each hold ``write_enable`` at 1 in the write select of one entry
of a multiplier ``b`` file (``alc_regfile.sv`` line 39 of the 1.3 RTL, entry
12 of ``u_rf_mul0_b`` and entry 19 of ``u_rf_mul1_b``). The select then
differs only in a stalled cycle, in which the crossbar still routes the held
write to that entry, and the same write with the same data takes place when
the stall ends, with no operand read in between. Both are equivalent to the
design, no test can catch them, and they are listed with that reason in
``tb/pending``.

A clean-checkout ``make signoff`` of commit 470e850 on a slower, busier
machine ended with SIGNOFF PASS at both levels of that time but left one
survivor at each: at release 1.0 (control draw)
``m3_control_q.destination != DEST_NONE`` stuck at 1 in the write request of
``u_datapath.u_mul1``
(``rtl/alc_mul.sv`` line 252), and at release 1.1 (all modules)
``move_destination[2]`` stuck at 1 in ``move_destination != DEST_NONE``
(``alc_datapath.sv`` line 374). Each raises only a write request whose
destination is ``DEST_NONE`` (code 0). The crossbar (``rtl/alc_crossbar.sv``)
grants and counts collisions only for codes 1 to 15, and the request feeds
nothing else, so both mutants are equivalent to the design and no test can
catch them. Sign-off replaces such a mutant only when its proof ends within
about a minute, which a busier machine can miss. The bench and the RTL stay
as they are.

9.5 Loop report
---------------

The loop report now starts at every register that launches into the loop
cycle, found on the timing graph (run 031). The figures of the released
levels, rebuilt unchanged, are therefore lower than those that their
release notes give: release 1.0 and 1.1 +1.021 ns slow and +4.919 ns fast,
release 1.2 +1.410 and +4.985 ns, release 1.3 +1.028 and +4.964 ns.

9.6 Views
---------

The views are built by ``make fast-views`` into ``build/fast/views`` and
listed with their sha256 in ``views/1.4/MANIFEST.txt``, and the abstract and
timing models are committed in ``views/1.4/``. The SDC of the views has
``clk`` at 6.25 ns. ``doc/integration.rst`` section 18 gives the budgets at
160 MHz, the arcs that differ and what the chip changes.

9.7 Closed
----------

Release 1.4 closed the 160 MHz macro with SIGNOFF PASS at 6.25 ns and
23.52 mW (``runs/032-speed-grade.rst``), without an RTL change. The compute
reset has a planned tree (recovery +3.553 ns, removal +0.630 ns, 10 cells on
the worst path against 29 in release 1.3). The SRAM clocks hang on buffers of
their own, which keep the skew within 0.018 ns across the leaf spans. An ECO
stage repairs the routed layout at a fill scale. The loop report starts at
every register launching into the loop cycle, found on the timing graph,
with a self-test that leaves one out (``runs/031-loop-report.rst``). The
constraints take the period of a speed grade from the level's own file.

9.8 Open items
--------------

The open items of release 1.3 stand. Release 1.4 draws about 24.58 mW on its
workload when its SRAM accesses are counted one by one, 0.58 mW above its
limit of 24.0 mW. Its sign-off passed with 23.52 mW because the power
analysis weighs the SRAMs' access energy by independent enable
probabilities (run 034 section 3, corrected in run 036). Release 1.6
supersedes it. Release 1.3 draws about 19.76 mW, below its limit. Neither
level's sign-off configuration was changed.

With every capacitance 20% higher the setup slack is -0.192 ns on five
endpoints (``make fast-fill-margin``), so the chip's fill must add less
than about 15% to the line capacitance; the aim of 10% is met with
+0.043 ns. The loop keeps +0.389 ns at the slow corner, and the early bypass
select of plan 16.3 was planned as a reserve and not built. The power leaves
0.48 mW below the limit; the clock tree came out one level deeper than that
of release 1.3 and takes 0.62 mW more than the clock ratio gives. One seed
and one placement density were tried. The two equivalent survivors of the
control draw of release 1.3 survive here too, on the same RTL.

10 Release 1.3
==============

10.1 Release
------------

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

10.2 Power recovery
-------------------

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

The routed macro, in the outline of release 1.2, is shown in the following
picture.

.. image:: images/alc_cluster_lp_routed.png
   :alt: Routed low-power macro of release 1.3

10.3 Views
----------

The views are built by ``make lp-views`` into ``build/lp/views`` and listed
with their sha256 in ``views/1.3/MANIFEST.txt``, and the abstract and timing
models are committed in ``views/1.3/``. The abstract has the outline, pins
and obstructions of release 1.2; the timing models, netlist, SPEF, SDC notes
and scan order are new. ``doc/integration.rst`` section 17 gives the arcs that
differ and what the chip changes.

10.4 Closed
-----------

Release 1.3 closed the low-power macro at 18.88 mW with SIGNOFF PASS,
3.95 mW below release 1.2 in the same outline
(``runs/029-power-recovery.rst``). Its clock trees were built at four leaf
spans, where the span of release 1.2 built a tree two levels deeper. Pin
guards in the routing stages keep other nets out of the abstract's
clearance beside each pin, and ``make signoff`` runs each level's own checks
before the next level. ``make fill-margin`` ran on the dense macro (setup
+1.167, +0.960, +0.760 ns at 1.0, 1.1 and 1.2 times the capacitance) and on
the low-power macro (+0.833, +0.633, +0.396 ns), with hold unchanged within
0.01 ns.

10.5 Open items
---------------

The open items of release 1.2 stand. The new RTL is not proved equal to the
RTL of release 1.1: the equivalence checker ended NOT-EQUIVALENT on renamed
bank registers and on data-hold inputs that differ only while their gate is
closed (``runs/029-power-recovery.rst`` section 7). A lockstep simulation of
both RTL releases found every register, port and SRAM pin equal over
1,000,000 cycles (``make lp-lockstep``), with ``scan_en`` and ``test_mode``
low. Two mutants of the control draw survive at the new level; both are
equivalent to the design and listed in ``tb/pending``.

The setup slack lies 0.31 ns below that of release 1.2, on the same SRAM
write-data path, because the SRAM clocks arrive 0.1 ns earlier in the new
tree. The ALU file write paths, which carry the data hold, follow at
+0.99 ns, so a later SRAM clock gained only 0.027 ns in a trial (run 029
section 6). The repair margins are those of release 1.2, and no cell was
downsized for power. The idle power and both power estimates count no
glitch power. The four leaf spans were built without the pin guards of the
closing layout, and one seed and one placement density were tried. The
outbound and scratchpad SRAM channels are 89.2% and 86.8% full; both routed
without a marker.

11 Release 1.2
==============

11.1 Release
------------

Release 1.2 adds ``alc_cluster_dense``, a second hard macro of the logic of
release 1.1, laid out at 65% starting utilization in a die 13.7% smaller. It is
commit 9f90ac8 (tag ``v1.2`` where the repository keeps tags). The chip places either macro: both carry the
cell name ``alc_cluster`` and the same ports, on the same edges and layers and
in the same order. The RTL and testbench are those of release 1.1
(``rtl/`` with the patches in ``eco/``), and releases 1.0 and 1.1 are
unchanged. ``make signoff`` from a clean checkout of commit 9f90ac8 (run 028,
``runs/028-release-1.2-signoff.rst``) rebuilt all three levels and ended with
SIGNOFF PASS for each.

11.2 Derivative
---------------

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

The routed macro and the gcell edges that its global route left over their
adjusted capacity (horizontal left, vertical right, every one with free
tracks) are shown in the following pictures.

.. image:: images/alc_cluster_dense_routed.png
   :alt: Routed dense macro of release 1.2

.. image:: images/alc_cluster_dense_congestion.png
   :alt: Congestion of the dense macro of release 1.2

11.3 Views
----------

The views of the derivative are built by ``make dense-views`` into
``build/dense/views`` and listed with their sha256 in
``views/1.2/MANIFEST.txt``, and its abstract and timing models are committed
in ``views/1.2/``. Every view differs from release 1.1, because the outline,
the pins' positions, the straps and the whole layout are new. The SDC keeps
its clocks and budgets, with the derivative's mean clock arrivals as notes,
and the scan chains keep their ten chains and lengths in a new order. ``doc/integration.rst`` section 16 gives what the chip changes
to take the derivative.

11.4 Closed
-----------

Release 1.2 closed the dense macro at 1,124,425 um2 with SIGNOFF PASS. The
cause of the skew spread of run 021 was found (an SRAM clock hung on a weak
tap whose wire detours round the other SRAM of its pair,
``runs/026-clock-branch.rst``) and fixed in the dense macro's tree stage.
The congestion beside the scratchpad pair was traced to a supply strap's
via stacks and cut from 76 to 22 gcell edges over their adjusted capacity
by moving the straps (``runs/027-dense-floorplan.rst``).

11.5 Open items
---------------

The open items of release 1.1 stand for the derivative: no metal fill, no
chip route against the abstract, the ring link's hold left to the chip, and
models valid for an sg13g2_buf_4 driver. The channel of the outbound SRAM
pair is 85.8% full, and the clock skew of the chosen leaf span (0.212 ns) is
the largest of the three spans tried, 0.047 ns above the smallest
(``runs/027-dense-floorplan.rst``); both passed sign-off.

In the layout's own merged mode the 1.1 ECO level and the dense macro take
``test_mode`` at the clock edge (``constraints/alc_cluster_eco1.sdc``),
because the fix puts that static pin in front of the flag registers.
Sign-off times func and shift with the constraints of release 1.0. In the
dense macro the setup arcs of ``rst_n``, ``rst_ring_n`` and ``test_mode``
grow by up to 2.7 ns (``doc/integration.rst`` section 16.3).

12 Release 1.1
==============

12.1 Release
------------

Release 1.1 of ``alc_cluster`` corrects the settings reload after a ring
reset with ``test_mode`` = 1 by a functional ECO of the 1.0 layout. It is
commit b86a73a (tag ``v1.1``). The RTL of release 1.0 (commit a6bb13f)
stays in ``rtl/``, and the fix and its tests are the patches
``eco/rtl.patch`` and ``eco/tb.patch``. ``make signoff`` from a clean
checkout of commit b86a73a (run 025) rebuilt both levels and ended with
SIGNOFF PASS for each: release 1.0 with its figures unchanged against
``runs/signoff.csv``, and the patched level with its frozen 1.0 layout.

12.2 Change
-----------

With ``test_mode`` = 1 a ring reset alone left the settings in use as they
were, because the reload read the output of ``u_ring_clk_sync``, which rises
after the bypassed reset has closed the reload window. The compute side now
takes the default settings at the first rising ``clk`` edge after
``rst_ring_n`` rises (``doc/plan.rst``, section 10.2). With ``test_mode`` = 0
nothing changes. The change is metal-only: one input pin of the reload gate
moves to the net of the existing bypass mux, and only the two nets of that
pin are routed again on Metal1 to Metal3. Every cell, the fill, the clock
trees, the pins and the layers from Via3 up are those of release 1.0.

The routed macro of release 1.1 is shown in the following picture.

.. image:: images/alc_cluster_routed.png
   :alt: Routed layout of release 1.1

12.3 Changed views
------------------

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

12.4 What the chip team updates
-------------------------------

The chip takes the new GDS, netlist, SPEF and timing models. The LEF, the
SDC and the scan chain order are unchanged, so placement, routing and the
test program's chain files stay as they are. A test program that resets the
ring with ``test_mode`` = 1 must release ``rst_ring_n`` at least the setup
arc before a ``clk`` edge, and can expect the default settings from that
edge on. In func mode ``rst_ring_n`` stays an asynchronous reset through its
synchronizer.

12.5 Sign-off
-------------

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

12.6 Closed
-----------

Release 1.1 closed the ring reset with ``test_mode`` = 1.

12.7 Open items
---------------

The open items of release 1.0 (section 13.5) stand, except the ring reset
with ``test_mode`` = 1, which this release corrects. The released trees of
1.0 and 1.1 keep their SRAM tap rule, which hangs ``u_ibuf0`` on an
sg13g2_buf_2 tap, so their skew must be judged again after any netlist
change.

13 Release 1.0
==============

13.1 Release
------------

Release 1.0 of ``alc_cluster`` is the signed-off hard macro of one VLIW
arithmetic cluster on IHP SG13G2, for a 7.5 ns compute clock and a 40 ns ring
clock. It is commit 193f37a (tag ``v1.0``). Its RTL is frozen at commit
a6bb13f, and its layout is that of commit 3c2188d, which builds the clock
trees by plan. ``make signoff`` from a clean checkout of commit 193f37a
(run 022) ended with SIGNOFF PASS, with 31 checks passed and none pending,
matched the figures recorded in ``runs/signoff.csv`` and rebuilt every view
byte for byte.

13.2 Delivered
--------------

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

13.3 Sign-off
-------------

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

13.4 Closed
-----------

Release 1.0 closed the frozen outline as a goal, clock trees by plan, hold
by class with a margin for port registers, a post-route ECO stage, power on
the sustained workload, the grid derived in the specification, timing
models that are never optimistic (``make check-views``, 425 arcs a corner),
metal density measured and the view manifest.

13.5 Open items
---------------

No sign-off item is pending. The macro holds no metal fill, so the PDK's
minimum density rules fail on every metal layer (``make density``), and the
chip's fill step must fill its area. With every capacitance 20% higher,
release 1.1 keeps about 0.36 ns of setup slack, the dense macro 0.76 ns and
the low-power macro 0.40 ns (``make fill-margin``). No chip route was tried
against the abstract. A ring reset with ``test_mode`` = 1 does not reload
the compute side's default settings, which release 1.1 corrects. The hold of
the ring link between clusters (``doc/integration.rst`` section 7), and any
clock driver weaker than sg13g2_buf_4, are for the chip to time; the timing
models hold for an sg13g2_buf_4 driver on every input. The clock skew is
sensitive to netlist changes, and the trees must be judged again after one.
