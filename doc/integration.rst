=============================================
Thistledown-ALC cluster: integration notes
=============================================

1 Macro
=======

``alc_cluster`` is a flat hard macro on IHP SG13G2 with six 256 x 32 SRAMs,
clocked by ``clk`` (7.5 ns) and ``clk_ring`` (40 ns). The settings ring runs
through four clusters by their ``ring_in`` and ``ring_out`` ports. The layout
of release 1.0 was built from commit 3c2188d, whose clock trees are recorded
in ``runs/021-clock-trees.rst``, and passed the whole sign-off in run
``full5``. Run 022, ``make signoff`` from a clean checkout of the release
commit 193f37a, rebuilt the same layout and views and passed again with the
same figures (``runs/022-release-signoff.rst``).

Release 1.1 is that layout with one metal-only ECO, which moves one input pin
of the settings reload and reroutes two nets on Metal1 to Metal3
(``runs/024-eco1-ring-reset.rst``). Every cell, the clock trees, the pins and
the outline are those of release 1.0, and the sign-off figures of the patched
level equal those of run 022, so every figure in these notes holds for both
releases unless section 15 says otherwise. Release 1.2 adds a second macro
of the 1.1 logic in a smaller outline, which the chip can place instead, and
section 16 lists how it differs. Release 1.3 adds a third, the dense macro
with less power in the same outline, and section 17 lists how it differs.
Release 1.4 adds a fourth, the low-power macro closed at 160 MHz, and section
18 lists how it differs. Release 1.5 adds a fifth, the low-power macro with
1,024 halfwords in each scratchpad bank in an outline of its own, and
section 19 lists how it differs.
Each section names the run or report that it quotes.

The main figures of the macro in sign-off run ``full5`` are listed in the
following table. That run ended with SIGNOFF PASS, with no DRC marker and a
clean LVS, but it does not check metal density (section 11).

=============================  ==============================
Figure                         Value
=============================  ==============================
Die                            1295.52 x 1005.48 um
Placed cells, no fillers       24,222 (526,481 um2)
Utilization, cells and SRAMs   66.7% of the core
Flops                          5,374, each a scan flop
Setup slack, func, slow        0.870 ns
Hold slack, fast               0.061 ns
Power, sustained workload      22.98 mW at the typical corner
Signal layers                  Metal1 to Metal5
Supply pins                    TopMetal1
=============================  ==============================

2 Outline and pins
==================

The die is the core of 1265.76 x 975.24 um plus a margin of 14.88 um on the
left and right and 15.12 um at the bottom and top, which gives
1265.76 + 2 x 14.88 = 1295.52 um by 975.24 + 2 x 15.12 = 1005.48 um. The
origin is the lower left corner, and positions are given for the macro placed
unrotated (R0).

Every signal pin lies on the west or the south edge. Each pin is 1.0 um deep
and 0.2 um wide, and its position below is its centre. The west pins are
listed in the following table from south to north, each bus in rising index
order.

==============================================  ======  ================  ======
Pins                                            Count   y (um)            Layer
==============================================  ======  ================  ======
``scan_in[0..9]``                               10      352.38 to 390.18  Metal3
``scan_out[0..9]``                              10      394.38 to 432.18  Metal3
ring group, ``rst_ring_n`` to ``ring_out``      7       436.38 to 461.58  Metal3
``vliw_valid``, ``vliw_word[0..55]``            57      465.78 to 700.98  Metal3
``scan_en``, ``test_mode``, ``rst_n``, ``clk``  4       705.18 to 717.78  Metal3
``vliw_word[56..111]``, ``vliw_stall``          57      721.98 to 957.18  Metal3
==============================================  ======  ================  ======

The ring group holds ``rst_ring_n``, ``clk_ring``, ``ring_in``,
``ring_shift``, ``ring_capture``, ``ring_update`` and ``ring_out`` in that
order. The west pins stand 4.2 um apart (ten tracks of 0.42 um).

The south pins are listed in the following table from west to east. They
stand 5.28 um apart (eleven tracks of 0.48 um) and alternate between Metal2
and Metal4, starting with Metal2 at the west end of each group, so that pins
on one layer stand 10.56 um apart.

====================================================  ======  ================  ==============
Pins                                                  Count   x (um)            Layer
====================================================  ======  ================  ==============
``sin_valid``, ``sin_data[0..31]``, ``sin_ready``     34      457.92 to 632.16  Metal2, Metal4
``sout_ready``, ``sout_data[0..31]``, ``sout_valid``  34      663.84 to 838.08  Metal2, Metal4
====================================================  ======  ================  ==============

The inbound pins sit left of the centre, next to the inbound SRAM pair in the
south-west corner, and the outbound pins right of it. The north and east
edges hold no pin.

3 Routing layers and keep-outs
==============================

The block uses Metal1 to Metal5 for its signals and clocks, and TopMetal1 for
the supply straps alone. The abstract blocks Metal1 to Metal5 over the whole
die, so the chip must not route on them over the block. At each signal pin the
obstruction leaves a notch on the pin's own layer, as deep as the pin and
0.6 um wider on either side, so that a chip wire can reach the pin from
outside the die. The 0.6 um is the spacing that the PDK asks from a wide
shape, which the router applies to an obstruction of this size.

The abstract has no obstruction on TopMetal1. Chip wires may cross the block
on TopMetal1 between the supply straps, in the 46 um gaps, and on TopMetal2
anywhere. The block has no keep-out of its own beyond its die.

4 Clocks
========

4.1 Arrival and skew
--------------------

Both clocks enter on the west edge and are buffered inside the block by their
own trees. ``clk`` runs at 7.5 ns in func mode and ``clk_ring`` at 40 ns, and
both run at 40 ns in shift mode.

The mean clock arrival at the registers is listed in the following table.
Sign-off run ``full5`` drove each clock pin with an sg13g2_buf_4 and counts
from that driver's input. The timing models count from the clock pin itself
(``build/views/alc_cluster.sdc``), so the chip's own clock driver comes on top
of their figure.

==============  ========================  ========  ========  ========
Clock           Counted from              Slow      Typical   Fast
==============  ========================  ========  ========  ========
``clk``         sg13g2_buf_4, ``full5``   1.498 ns  0.960 ns  0.653 ns
``clk``         clock pin, models         1.431 ns  0.922 ns  0.631 ns
``clk_ring``    sg13g2_buf_4, ``full5``   0.989 ns  0.629 ns  0.418 ns
``clk_ring``    clock pin, models         0.831 ns  0.540 ns  0.372 ns
==============  ========================  ========  ========  ========

The driver adds more on ``clk_ring`` because the root buffer of that tree is
placed 580 um east of the pin, so the pin drives a long Metal5 wire. The
spread of the arrivals in run ``full5`` is listed in the following table.
The skew is the spread over every register of the clock, and the port
spread is the furthest distance of a port register (256 on ``clk``, 88 on
``clk_ring``) from the mean.

============================  ==========  ==========  ==========
Figure                        Slow        Typical     Fast
============================  ==========  ==========  ==========
``clk`` skew                  0.148 ns    0.119 ns    0.107 ns
``clk`` port spread           0.069 ns    0.053 ns    0.040 ns
``clk_ring`` skew             0.062 ns    0.031 ns    0.029 ns
``clk_ring`` port spread      0.023 ns    0.015 ns    0.011 ns
============================  ==========  ==========  ==========

The port spread is limited to 0.5 ns on ``clk`` in func mode and to 1.2 ns
otherwise. The clock slew at a register clock pin is at most 67 ps at the
typical corner, against a limit of 150 ps.

4.2 Clock trees
---------------

``clk`` reaches 5,191 registers, 227 clock gates and the six SRAMs through
949 buffers (sg13g2_buf_2 to sg13g2_buf_16) with an sg13g2_buf_16 root, and
``clk_ring`` reaches 183 registers through 47 buffers. Leaves drive at most
eight sinks within a span of 250 um, the nets above the leaves are routed
with double spacing on Metal4 and Metal5, and the builder holds its own skew
below 0.10 ns. The SRAM clocks are taken from an upper tap of the ``clk``
tree, ahead of the registers, to cover the hold of their inputs. The trees
are derived in ``doc/plan.rst``, section 11.4.

4.3 What the chip must supply
-----------------------------

The timing models assume that every input, both clock pins included, is
driven by an sg13g2_buf_4, and that every output carries 20 fF. The clock
pins and the edge that this driver gives at them are listed in the following
table (``build/views_work/arcs_model_*.log`` and the models' pin
capacitance).

==============  ===============  ========  ========  ========
Clock pin       Figure           Slow      Typical   Fast
==============  ===============  ========  ========  ========
``clk``         capacitance      29.1 fF   28.8 fF   28.7 fF
``clk``         rising slew      71 ps     45 ps     30 ps
``clk_ring``    capacitance      80.4 fF   74.6 fF   69.0 fF
``clk_ring``    rising slew      146 ps    89 ps     55 ps
==============  ===============  ========  ========  ========

The chip must drive each clock pin with sg13g2_buf_4 or a stronger cell, so
that the slew at the pin stays at or below these figures. A stronger driver
keeps the models' clock correction (section 13) on the safe side. A weaker
driver, on ``clk_ring`` in particular, must be timed again.

5 Port budgets
==============

The port budgets of ``alc_cluster.sdc`` count from the mean clock arrival at
the registers, not from the clock pin. In the chip, that is the arrival at the
clock pin plus the models' figure of section 4.1. An input budget of 3.0 ns,
for example, means that the input must be valid 3.0 ns after the clock reaches
the block's registers, and the block keeps the rest of the period. An output
budget of 3.0 ns leaves the chip 3.0 ns before the next edge. Every minimum
delay is 0, and the clock uncertainty is 0.225 ns for setup and 0.05 ns for
hold on both clocks.

The budgets of func mode are listed in the following table.

==================================================  ============  ========
Ports                                               Clock         Budget
==================================================  ============  ========
``vliw_valid``, ``vliw_word``, ``vliw_stall``       ``clk``       3.75 ns
``sin_*``, ``sout_*``                               ``clk``       3.0 ns
``scan_in[0..8]``, ``scan_out[0..8]``               ``clk``       3.75 ns
``ring_*``, ``scan_in[9]``, ``scan_out[9]``         ``clk_ring``  18.0 ns
==================================================  ============  ========

In func mode ``scan_en`` is low, so the scan inputs reach no register, while
each ``scan_out`` still comes from the last flop of its chain. The scan ports
of ``clk`` take half its period, and those of chain 9 take the ring budget.

Shift mode keeps every other budget of func mode but runs ``clk`` at 40 ns,
so the scan ports of ``clk`` take half of that period. The scan budgets of
shift mode are listed in the following table.

==================================================  ============  ========
Ports                                               Clock         Budget
==================================================  ============  ========
``scan_in[0..8]``, ``scan_out[0..8]``               ``clk``       20.0 ns
``scan_in[9]``, ``scan_out[9]``                     ``clk_ring``  18.0 ns
==================================================  ============  ========

The resets have no budget because they are asynchronous (section 6), and
``scan_en`` and ``test_mode`` have none because each mode holds them
constant.

6 Resets
========

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers (``alc_sync``) inside the block. Their paths are
bounded by one period of their clock from the pin, and their hold is not
checked. The synchronizers and the release are listed in the following
table, counting rising edges after the pin rises.

===============  ===================  ============  ======================================
Pin              Synchronizer         Clock         Release
===============  ===================  ============  ======================================
``rst_n``        ``u_compute_sync``   ``clk``       compute reset ends at the 2nd edge,
                                                    settings in use captured at the 3rd,
                                                    ports open at the 7th
``rst_ring_n``   ``u_ring_sync``      ``clk_ring``  the ring acts from the 3rd edge
``rst_ring_n``   ``u_ring_clk_sync``  ``clk``       the compute side takes the default
                                                    settings at the 3rd edge
===============  ===================  ============  ======================================

Until the ports open, ``vliw_stall`` is high, ``sin_ready`` is low and
``sout_valid`` is low, and a word presented in that time is ignored. Every
clock gate is held open while its domain is in reset.

With ``test_mode`` = 1 the three synchronizers are bypassed, so the reset pins
reach the flops directly and each reset ends when its pin rises. The chip must
then hold both resets high while it shifts, or time their release itself. The
release counts with ``test_mode`` = 1 are listed in the following table.

===============  ============  ==============================================
Pin              Clock         Release with ``test_mode`` = 1
===============  ============  ==============================================
``rst_n``        ``clk``       settings in use captured at the 1st edge,
                               ports open at the 5th
``rst_ring_n``   ``clk_ring``  the ring acts from the 1st edge
``rst_ring_n``   ``clk``       the compute side takes the default settings
                               at the 1st edge, and no compute port closes
===============  ============  ==============================================

Since release 1.1, ``rst_ring_n`` with ``test_mode`` = 1 is read as data by
the settings reload on ``clk``, so its release must meet the setup arc of the
models against ``clk`` (1.99 ns at the slow corner, section 15).

7 Ring chain
============

The four clusters form one serial ring. ``ring_out`` of each cluster drives
``ring_in`` of the next, and ``ring_shift``, ``ring_capture``,
``ring_update``, ``clk_ring`` and ``rst_ring_n`` are common to all four.
``ring_out`` comes straight from a flop and ``ring_in`` goes straight into
one, so each link between clusters is a register-to-register path on
``clk_ring`` that only the chip can time.

Hold on a link is the critical check, because the links are short and the
clock of the receiving cluster may arrive late. The arcs of the models and of
the extracted layout (``build/views_work/arcs_model_*.txt`` and
``arcs_layout_*.txt``, sign-off driver on the inputs, 20 fF on ``ring_out``)
are listed in the following table, before the chip's own derate.

=========  ========================  ================  ===============  ===============
Corner     ``ring_out`` early delay  ``ring_in`` hold  Skew allowed,    Skew allowed,
           (models)                  (models)          models           layout
=========  ========================  ================  ===============  ===============
Slow       1.826 ns                  0.383 ns          1.39 ns          1.41 ns
Typical    1.134 ns                  0.258 ns          0.83 ns          0.84 ns
Fast       0.740 ns                  0.185 ns          0.50 ns          0.52 ns
=========  ========================  ================  ===============  ===============

The allowed skew is the early delay less the hold and the 0.05 ns of hold
uncertainty. The ``clk_ring`` pin of a receiving cluster may therefore lag the
sending cluster's by at most 0.50 ns at the fast corner, less what the chip's
early derate takes from the early delay. The models allow 11 to 15 ps less
than the layout, because their hold arcs on ``clk_ring`` are pessimistic
(section 13). Setup on a link is not critical at 40 ns.

8 Scan
======

Every flop is a scan flop on one of ten chains, stitched by placement. No
chain changes clock, so no chain needs a lockup latch. The chains of the
closing layout (``build/flow/scan_chains.txt``) are listed in the following
table.

==========  ============  ======  =========================================
Chain       Clock         Flops   Ports
==========  ============  ======  =========================================
0 to 7      ``clk``       577     ``scan_in[0..7]``, ``scan_out[0..7]``
8           ``clk``       575     ``scan_in[8]``, ``scan_out[8]``
9           ``clk_ring``  183     ``scan_in[9]``, ``scan_out[9]``
==========  ============  ======  =========================================

``alc_cluster_scan_chains.txt`` lists every chain from ``scan_in`` to
``scan_out``, one flop a line (chain, position, instance, clock). The settings
of the test ports in each mode are listed in the following table.

=======  ===========  =============  =========  ==============
Mode     ``scan_en``  ``test_mode``  ``clk``    ``clk_ring``
=======  ===========  =============  =========  ==============
func     0            0              7.5 ns     40 ns
shift    1            1              40 ns      40 ns
=======  ===========  =============  =========  ==============

``scan_en`` also holds every clock gate open. Sign-off run ``full5`` timed
shift mode with a worst hold slack of 0.061 ns at the fast corner. With
``scan_en`` = 0 and ``test_mode`` = 1 the block works as in func mode, with
the reset counts of ``doc/plan.rst``, section 10.2. The block provides the
chains alone, and no capture patterns and no ATPG model come with it.

9 Supply
========

9.1 Pins and grid
-----------------

The supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 straps of the
block grid, 4 um wide at a pitch of 100 um for each net. Each rail reaches
every strap that crosses it through a stacked via. The straps of
``build/flow/final.def`` are listed in the following table, with the x of
each strap's centre for *n* = 0, 1, 2 and so on.

=======  ======  ===============================  ====================
Net      Straps  Centre x (um)                    y (um)
=======  ======  ===============================  ====================
VDD      12      89.88 + 100 *n*, to 1189.88      14.90 to 990.58
VSS      8       39.88 + 100 *n*, to 339.88 and   14.90 to 990.99
                 939.88 to 1239.88
VSS      5       439.88 to 839.88                 14.49 to 990.58
=======  ======  ===============================  ====================

VDD and VSS straps alternate every 50 um. The cell rows are fed by 0.44 um
Metal1 rails. Over each SRAM, horizontal Metal5 stripes of 1.6 um at a pitch
of 22.68 um cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
and are joined to the TopMetal1 straps above. There are no Metal5 stripes
over the rows, and TopMetal2 holds nothing of the block.

The chip grid joins the block from TopMetal2, with TopVia2 cuts onto the
TopMetal1 straps. Its TopMetal2 straps may cross the block at any pitch.

9.2 IR-drop share
-----------------

The chip budget for static drop is 3% of the 1.2 V supply per rail, or 36 mV,
and the block's own drop counts within it. Both analyses hold the supply
ideal at every TopMetal1 strap. The results are listed in the following
table.

==================================================  =======  ==========  ==========
Analysis                                            Power    VDD         VSS
==================================================  =======  ==========  ==========
Sign-off ``full5``, sustained workload              23.0 mW  1.08 mV     0.63 mV
``build/flow/reports/ir_drop.txt``, activity 0.2    65.3 mW  2.03 mV     2.85 mV
==================================================  =======  ==========  ==========

The sign-off drop is 0.09% on VDD. The chip grid and the package may
therefore drop 36 - 1.08 = 34.9 mV (2.91%) up to the straps of every
cluster. The analysis at an activity of 0.2 toggles every net in a fifth of
the cycles, nearly three times the workload's power, and gives up to 0.24%,
which still leaves 2.76% to the chip.

10 Power
========

Sign-off run ``full5`` took the activity of the sustained FIR stream from
3,832 to 20,345 ns of its 23,908 ns simulation. The window starts 16 cycles
before the compute reset is released and ends when the last outbound word
has left, ahead of the closing ring read. Power was taken in func mode at the
typical corner, and it is listed by group in the following table.

===============================  ==========
Group                            Power
===============================  ==========
Clock network (buffers, gates)   5.23 mW
Registers                        12.96 mW
Combinational logic              4.66 mW
SRAMs                            0.13 mW
Total                            22.98 mW
===============================  ==========

Leakage is 0.007 mW and is counted within the groups. The total is 16.47 mW
of internal and 6.50 mW of switching power, and the window draws 379.5 nJ.
The registers' own clock pins take most of their share. The activity comes
from a simulation without cell delays, so glitch power is not included.

11 Metal density and fill
=========================

The block carries no metal fill and no fill blockage, only filler cells. The
measured density of each layer (``build/flow/reports/density.txt``) is listed
in the following table, with the emptiest and the densest 800 um window.

==========  ========  ===========  ===========  ==========================
Layer       Die       Min window   Max window   Rules failed
==========  ========  ===========  ===========  ==========================
Metal1      29.71%    30.06%       31.14%       M1.j
Metal2      15.06%    14.67%       15.62%       M2.j, M2Fil.h
Metal3      17.46%    17.14%       18.44%       M3.j, M3Fil.h
Metal4      15.20%    14.77%       16.01%       M4.j, M4Fil.h
Metal5      7.30%     7.49%        8.46%        M5.j, M5Fil.h
TopMetal1   7.49%     7.36%        7.85%        TM1.c
==========  ========  ===========  ===========  ==========================

The minimum densities are 35% over the whole chip and 25% in any 800 um
window on Metal1 to Metal5, and 25% over the whole chip on TopMetal1. No
maximum is exceeded. The chip's fill step must fill the macro's area on
Metal1 to Metal5 and TopMetal1 as it fills the rest of the die. Every 800 um
density window of the macro lies wholly inside its die, so the window rules
can only be met by fill placed inside its outline. Fill on TopMetal1 must
stay at least 3 um from the supply straps (TM1Fil.c).

Fill adds capacitance that the block's extraction does not hold. The block
was therefore retimed with every capacitance of the slow and the fast
parasitics raised again by 10% and 20% (``make fill-margin``, reports
``routed_timing.txt``, ``fill_1.1.txt`` and ``fill_1.2.txt``). The results are
listed in the following table.

=============  ===============  ==============  =================
Capacitance    Slow setup WNS   Fast hold WNS   Failing endpoints
=============  ===============  ==============  =================
As extracted   0.778 ns         0.062 ns        0
+10%           0.571 ns         0.064 ns        0
+20%           0.364 ns         0.064 ns        0
=============  ===============  ==============  =================

Setup slack falls by 0.207 ns for each 10% and would reach zero near a rise
of 37% (extrapolated). Hold does not fall, because the clock trees slow as
much as the data. These figures come from the project's own timing report,
which reads 0.092 ns less setup slack than sign-off run ``full5`` at the same
layout. A uniform raise is a coarse model of fill, and a lone wire next to
minimum-spaced fill can gain more than 20%.

12 Hand-off views
=================

``make eco-views`` builds the hand-off views of release 1.1 into
``build/eco1/views/``, and ``make views`` those of release 1.0 into
``build/views/``. The abstract and the three timing models of release 1.1 are
also committed in ``views/``, and those of release 1.0 in ``views/1.0/``.
Sign-off fails at either level when a rebuilt copy differs from the committed
one, and ``make eco-views-update`` and ``make views-update`` copy new ones in.
The views are listed in the following table.

======================================  ========  ===============================================
File                                    Size      Contents
======================================  ========  ===============================================
``alc_cluster.gds``                     34.0 MB   signed-off layout, SRAM cells merged in
``alc_cluster.lef``                     101 kB    abstract, pins, obstructions, supply pins
``alc_cluster.v``                       3.7 MB    final netlist, no supply pins, no fill cells
``alc_cluster.sdc``                     4.6 kB    clocks and port budgets of func and shift
``alc_cluster_slow_1p08V_125C.lib``     542 kB    timing model, slow corner
``alc_cluster_typ_1p20V_25C.lib``       542 kB    timing model, typical corner
``alc_cluster_fast_1p32V_m40C.lib``     539 kB    timing model, fast corner
``alc_cluster_<corner>.spef``           41.6 MB   extracted parasitics, one file a corner
``alc_cluster_scan_chains.txt``         335 kB    scan chain order
======================================  ========  ===============================================

The SRAM macro ``RM_IHPSG13_1P_256x32_c2_bm_bist`` is instantiated inside the
netlist, so a chip-level LVS or simulation also needs its views from the PDK.

``make eco-views-update`` writes ``views/MANIFEST.txt`` from
``build/eco1/views/``, and ``make manifest`` writes ``views/1.0/MANIFEST.txt``
from ``build/views/``, each with the size and sha256 of every view. The views
that changed from release 1.0 are listed in section 15. The clean checkout of run 022 rebuilt all
eleven views byte for byte, and two clean builds of an earlier commit
(ceab50f) had also given identical views. The SPEF files name the router's
build in their header, so a tool update changes their hashes with the layout
unchanged.

13 Timing models
================

Each model was written from the final layout with the extracted parasitics
of its corner and propagated clocks, in a session with that corner alone.
With several corners loaded, a model takes the slow corner's clock-to-output,
which would hide hold misses at the chip. The kit's extraction rules are
nominal, so the slow and fast parasitics take the capacitance 12% higher and
lower, as sign-off does. The constraints were those of the layout's merged
mode, with ``scan_en`` and ``test_mode`` free, so that the models hold the
arcs of func and shift. The driving cell was left out of them, because a
model counts it into every arc.

A chip times its clock driver into the lumped capacitance of each clock pin,
while sign-off sees the wire behind the pin, so a model as written has its
clocks late. That lateness was measured with sg13g2_buf_4 on both, added to
every setup arc of the clock and taken off every early clock-to-output arc.
It is written into the library comment of each model and listed in the
following table.

==============  ========  ========  ========
Clock           Slow      Typical   Fast
==============  ========  ========  ========
``clk``         4.6 ps    3.6 ps    2.8 ps
``clk_ring``    14.0 ps   11.5 ps   10.2 ps
==============  ========  ========  ========

The delay arcs of the models carry no on-chip variation, so the chip's
derate applies to them as to any cell. The setup and hold arcs already
carry the block's own derate (0.95 early, 1.05 late). Each clock-to-output
arc is given twice, with the early tables in the group that has an
``sdf_cond`` and the late ones in the other.

``make check-views`` times all 425 arcs of each corner on the extracted
layout and in the models, with sg13g2_buf_4 on the inputs and 20 fF on the
outputs. An arc fails when the model is optimistic by more than 0.01 ps, the
rounding of the arc files, and none is optimistic at any corner. The least
safe difference of each class (model less layout,
``build/views_work/compare_*.txt``) is listed in the following table. The safe sign is positive for late clock-to-output,
setup and hold, and negative for early clock-to-output.

==========================  ============  ==========  ==========  ==========
Arc class                   Clock         Slow        Typical     Fast
==========================  ============  ==========  ==========  ==========
Clock-to-output, late       ``clk``       +4.06 ps    +3.22 ps    +2.57 ps
Clock-to-output, late       ``clk_ring``  +13.89 ps   +11.45 ps   +9.86 ps
Clock-to-output, early      ``clk``       -0.73 ps    -0.57 ps    -0.44 ps
Clock-to-output, early      ``clk_ring``  -1.27 ps    -1.10 ps    -0.68 ps
Setup                       ``clk``       +0.94 ps    +0.67 ps    +0.51 ps
Setup                       ``clk_ring``  +2.04 ps    +1.65 ps    +1.23 ps
Hold                        ``clk``       +2.22 ps    +1.95 ps    +1.64 ps
Hold                        ``clk_ring``  +11.49 ps   +9.67 ps    +9.08 ps
==========================  ============  ==========  ==========  ==========

On ``clk_ring`` the late clock-to-output and hold stay pessimistic by about
the clock lateness, which gives away some hold margin on the ring links but
never hides a miss. The check also runs four bad models (the fast model
against the slow layout, the slow and fast models before their correction,
and a slow model made 5 ps faster), and each of them must fail.

14 Limitations and unchecked points
===================================

The following points were not checked or are left to the chip.

* No chip route was tried against the abstract, so the pin notches are not
  proven in a chip router.
* The density rules of section 11 fail without fill, and the chip must fill
  the macro's area. The fill margin rests on a uniform capacitance scale and
  not on an extraction with fill.
* The hold of the ring links between clusters is for the chip to time
  (section 7).
* The models hold only for sg13g2_buf_4 on the inputs. The clock lateness of
  ``clk_ring`` comes from the 580 um wire between its pin and its root buffer,
  and a weaker driver changes it.
* The clock skew of releases 1.0 and 1.1 moved from 0.148 to 0.357 ns
  between neighbouring tree settings (``runs/021-clock-trees.rst``). Run 026
  traced the cause to an SRAM clock hung on a weak tap whose wire detours
  round the other SRAM of its pair. The released trees keep their rule, which
  still hangs ``u_ibuf0`` on an sg13g2_buf_2 tap, so they must be judged
  again after any change of the netlist. The dense macro of release 1.2 uses
  the corrected rule (section 16).
* The model check covers rising clock edges only, and not the minimum pulse
  width or minimum period arcs.
* The equivalence and RTL checks of sign-off compare with ``scan_en`` = 0 and
  leave out the ``scan_out`` ports. Only the scan shift simulation covers the
  chains.
* The drop was taken with ideal supplies at the TopMetal1 straps. The chip
  grid, the bumps and the package are not part of it.
* The antenna figures of the abstract's pins come from the layout tool and
  were not compared with the PDK's antenna deck.
* ``alc_cluster.sdc`` was read back on the block's own netlist in both
  modes, but not by a chip flow.
* The 160 MHz macro of release 1.4 keeps +0.043 ns of setup slack with every
  capacitance 10% higher and misses by 0.192 ns at 20% (section 18.5), so the
  chip's fill must add less than about 15% to its line capacitance.
* The RTL of release 1.3 is not proved equal to that of release 1.1; a
  lockstep simulation of 1,000,000 cycles found every register, port and SRAM
  pin equal (section 17). Its idle power comes from the project's own
  simulation, not from sign-off, and neither figure counts glitch power.
* The power analysis of sign-off weighs each SRAM's access energy by the
  enables' own probabilities, as if they were independent. Counted access by
  access, the stream SRAMs draw 0.951 mW at 7.5 ns and 1.141 mW at 6.25 ns,
  against 0.130 and 0.156 mW in sign-off, so release 1.3 draws about
  19.76 mW and release 1.4 about 24.58 mW, above its 24.0 mW limit
  (``runs/034-scratchpad-derivative.rst`` section 3). The derivative of
  release 1.5 adds the count in its own sign-off.
* The derivative of release 1.5 keeps +0.355 ns on the scratchpad read and
  0.145 mW of power margin; its RTL is not compared with that of an earlier
  release by lockstep, because its ring map differs.

15 Release 1.1
==============

Release 1.1 changes the settings reload after a ring reset with
``test_mode`` = 1 (section 6). How each view changed from release 1.0 is
listed in the following table.

=====================================  =========  ==================================================
View                                   Changed    Reason
=====================================  =========  ==================================================
``alc_cluster.gds``                    yes        two nets rerouted on Metal1 to Metal3
``alc_cluster.v``                      yes        pin ``B`` of cell ``_16724_`` on net ``_13430_``
``alc_cluster_<corner>.spef``          yes        parasitics of the two nets
``alc_cluster_<corner>.lib``           yes        ``rst_ring_n`` and ``test_mode`` arcs against ``clk``
``alc_cluster.lef``                    no         pins and obstructions as in 1.0
``alc_cluster.sdc``                    no         clocks and budgets as in 1.0
``alc_cluster_scan_chains.txt``        no         no flop moved or changed
=====================================  =========  ==================================================

The arcs of the models that changed are listed in the following table. Every
other arc differs by less than 0.5 ps, and the minimum period of ``clk_ring``
by 0.9 ps.

===================================  ========  =========  ========  =========
Arc against ``clk``                  1.0 slow  1.1 slow   1.0 fast  1.1 fast
===================================  ========  =========  ========  =========
``rst_ring_n`` setup                 -0.734    1.994      -0.355    0.628
``test_mode`` setup                  1.229     2.282      0.494     0.753
``test_mode`` hold                   0.768     0.744      0.370     0.361
===================================  ========  =========  ========  =========

The figures are the first entries of each table in ns, the larger of rise
and fall. Both setup arcs grow because with ``test_mode`` = 1 the ring reset
now reaches the reload as data. The chip therefore takes the new GDS,
netlist, SPEF and models, while its floorplan, routing and chain files stay
as they are. A test program that resets the ring with ``test_mode`` = 1 must
release ``rst_ring_n`` at least the setup arc before a ``clk`` edge, and has
the default settings from that edge on.

16 Release 1.2: the dense macro
===============================

16.1 Outline and pins
---------------------

Release 1.2 adds a second layout of the release 1.1 logic, built with
``flow/dense.tcl`` (``doc/plan.rst`` section 14) and signed off as
``alc_cluster_dense`` (``runs/027-dense-floorplan.rst``). Its cell is still
named ``alc_cluster``, with the same ports, layers, edges and pin order, so
the chip places either macro and keeps its netlist. The views are built by
``make dense-views`` into ``build/dense/views``, with the LEF, the timing
models and ``MANIFEST.txt`` committed in ``views/1.2/``. The sections above
hold for the dense macro except where this section differs.

The die is the core of 1174.56 x 903.42 um plus the margins of section 2,
1204.32 x 933.66 um (1,124,425 um2). The SRAM pairs keep their corners and
the scratchpad pair stays centred at the north edge. The pin groups are
listed in the following table, with the positions of their centres.

==============================================  ======  ================  ==============
Pins                                            Count   Position (um)     Layer
==============================================  ======  ================  ==============
``scan_in[0..9]``                               10      y 346.92 to       Metal3
                                                        380.94
``scan_out[0..9]``                              10      y 384.72 to       Metal3
                                                        418.74
ring group, ``rst_ring_n`` to ``ring_out``      7       y 422.52 to       Metal3
                                                        445.20
``vliw_valid``, ``vliw_word[0..55]``            57      y 448.98 to       Metal3
                                                        660.66
``scan_en``, ``test_mode``, ``rst_n``, ``clk``  4       y 664.44 to       Metal3
                                                        675.78
``vliw_word[56..111]``, ``vliw_stall``          57      y 679.56 to       Metal3
                                                        891.24
``sin_valid``, ``sin_data[0..31]``,             34      x 458.88 to       Metal2, Metal4
``sin_ready``                                           585.60
``sout_ready``, ``sout_data[0..31]``,           34      x 619.20 to       Metal2, Metal4
``sout_valid``                                          745.92
==============================================  ======  ================  ==============

The west pins stand 3.78 um apart (nine tracks) and the south pins 3.84 um
(eight tracks), alternating between Metal2 and Metal4 from the west end of
each group. ``clk`` lies at y = 675.78 um and ``clk_ring`` at y = 426.30 um.

16.2 Supply straps
------------------

The supply straps keep their width of 4 um and their pitch of 100 um for
each net, at new positions that keep them clear of the ends of the SRAM
pairs. They are listed in the following table (``build/dense/flow/final.def``).

=======  ======  ================================  ==================
Net      Straps  Centre x (um)                     y (um)
=======  ======  ================================  ==================
VSS      12      54.00 + 100 *n*, to 1154.00       14.49 to 918.76
VDD      11      104.00 + 100 *n*, to 1104.00      14.90 to 919.17
=======  ======  ================================  ==================

The chip's TopMetal2 straps join them through TopVia2 cuts as in section 9.
The gaps between the straps on TopMetal1 are 46 um, as before.

16.3 Timing models
------------------

The dense macro's models come from its own layout and pass the same view
check (``make dense-views``, 425 arcs a corner). The figures that differ most
from release 1.1 are listed in the following table (first table entry, the
larger of rise and fall, in ns).

=============================================  ========  ========  ========  ========
Arc                                            1.1 slow  1.2 slow  1.1 fast  1.2 fast
=============================================  ========  ========  ========  ========
``rst_n`` setup against ``clk``                1.356     4.022     0.541     1.479
``test_mode`` setup against ``clk``            2.282     3.986     0.753     1.472
``rst_ring_n`` setup against ``clk_ring``      1.032     3.761     0.384     1.461
``ring_*`` setup against ``clk_ring``, worst   2.490     3.138     0.867     1.124
``vliw_word`` setup, worst                     -0.356    0.060     -0.201    -0.035
``vliw_word`` hold, worst                      0.991     0.427     0.447     0.223
``sout_ready`` setup                           0.321     0.521     0.041     0.142
``vliw_stall`` clock to output                 2.072     1.664     0.870     0.739
``clk`` latency, max clock tree path           1.508     1.297     0.680     0.567
``clk_ring`` minimum period                    2.624     5.035     1.162     2.150
=============================================  ========  ========  ========  ========

The static and asynchronous pins (``rst_n``, ``rst_ring_n``, ``test_mode``)
grow by up to 2.7 ns, because the layout of the dense macro takes
``test_mode`` at the clock edge (``constraints/alc_cluster_eco1.sdc``) and
repair no longer shortens their paths beyond their bounds. Each still lies
well inside its period, and a test program that releases a reset with
``test_mode`` = 1 must respect the larger arc. Every data port moves by less
than 0.45 ns and stays inside its budget (section 5), and the ``clk_ring``
minimum period stays far below its 40 ns.

16.4 Power and what the chip changes
------------------------------------

The dense macro draws 22.82 mW on the sustained workload at the typical
corner (clock network 4.92, registers 13.01, logic 4.77, SRAMs 0.13 mW),
19.0 mA on each supply, with a static drop of 0.094% (1.12 mV) on VDD. To
take the dense macro, the chip replaces the LEF, GDS, netlist, SPEF, timing
models, SDC and scan chain file with those of ``build/dense/views``, places
the smaller outline, reroutes the west and south pins at their new
positions, lands its TopMetal2 straps on the straps of section 16.2, and
times the ring links again with the new clock arrivals (``clk_ring`` mean
arrival 0.438 ns fast, 1.018 ns slow). The scan chains keep their ten
chains of 577, 577, ..., 575 and 183 flops, in a new order.

17 Release 1.3: the low-power macro
===================================

17.1 What changed
-----------------

Release 1.3 adds ``alc_cluster_lp``, the dense macro of release 1.2 with less
power, signed off in the same outline (``doc/plan.rst`` section 15,
``runs/029-power-recovery.rst``). Its cell is still named ``alc_cluster``, with
the ports, layers, edges, pin positions and supply straps of section 16, so
the chip takes it in place of the dense macro without a floorplan change. The
views are built by ``make lp-views`` into ``build/lp/views``, with the LEF,
the timing models and ``MANIFEST.txt`` committed in ``views/1.3/``. The
function, the scheduled latencies and everything that ``doc/interface.rst``
states at the ports and registers are those of release 1.1. The RTL differs in
three ways, none visible at the ports:

- each entry of the four ALU register files takes the write data only in a
  cycle that writes that entry, and zero otherwise;
- the entries of the issue queue take the port word only in a cycle that
  writes the queue;
- 195 register bits that load seldom (frame lengths, thresholds, counters,
  bank addresses and last indices of the stream units, scratchpad pointers,
  the divider's count and quotient) sit behind 17 new clock gates, which
  ``scan_en`` opens like every other gate.

The layout takes a leaf span of 200 um for its clock trees and keeps other
nets out of the clearance beside each pin, which the abstract of section 12
opens.

17.2 Power
----------

The power of both macros at the typical corner is listed in the following
table. The sustained figures are those of sign-off on the FIR workload
(window 3,832 to 20,345 ns); the idle figures come from the project's own
simulation of the final netlist with both clocks running after reset and no
VLIW word or stream beat (``make lp-power-idle``, ``make
dense-power-idle``), analysed with the routed parasitics. The energy per
output is the sustained power over the 8 cycles of 7.5 ns that each FIR
output takes.

================================  =================  =================
Figure                            Release 1.2        Release 1.3
================================  =================  =================
Sustained, total                  22.82 mW           18.88 mW
Clock network                     4.92 mW            4.68 mW
Registers                         13.01 mW           9.09 mW
Logic                             4.77 mW            4.98 mW
SRAMs                             0.13 mW            0.13 mW
Current on each supply            19.0 mA            15.7 mA
Static drop, VDD                  0.094% (1.12 mV)   0.118% (1.42 mV)
Idle                              4.74 mW            3.37 mW
Energy per FIR output             1.37 nJ            1.13 nJ
================================  =================  =================

Four clusters on the chip draw 75.5 mW on the sustained workload with the
1.3 macro, against 91.3 mW with the 1.2 macro, and 13.5 mW idle, against
18.9 mW.

17.3 Timing models
------------------

The low-power macro's models come from its own layout and pass the same view
check (``make lp-views``, 425 arcs a corner). The arcs that differ most from
release 1.2 are listed in the following table (first table entry, the larger
of rise and fall, in ns).

=============================================  ========  ========  ========  ========
Arc                                            1.2 slow  1.3 slow  1.2 fast  1.3 fast
=============================================  ========  ========  ========  ========
``rst_n`` setup against ``clk``                4.022     4.966     1.479     1.896
``test_mode`` setup against ``clk``            3.986     4.896     1.472     1.871
``rst_ring_n`` setup against ``clk_ring``      3.761     2.173     1.461     0.818
``vliw_word`` setup, worst                     0.060     -0.035    -0.035    -0.056
``vliw_word`` hold, worst                      0.427     0.716     0.223     0.337
``sin_valid`` setup                            1.471     1.574     0.526     0.504
``sout_ready`` setup                           0.521     0.828     0.142     0.252
``vliw_stall`` clock to output                 1.664     1.899     0.739     0.798
``sout_data`` clock to output, worst           1.917     1.763     0.803     0.736
``clk_ring`` minimum period                    5.035     3.433     2.150     1.464
=============================================  ========  ========  ========  ========

The reset and ``test_mode`` arcs against ``clk`` grow by up to 0.94 ns and
stay well inside their period; a test program that releases a reset with
``test_mode`` = 1 must respect the larger arc. The ``vliw_word`` hold grows
by 0.29 ns at the slow corner and stays below the 0.991 ns of release 1.1. Every
data port stays inside its budget (section 5).

17.4 What the chip changes
--------------------------

To take the low-power macro, the chip replaces the LEF, GDS, netlist, SPEF,
timing models, SDC and scan chain file with those of ``build/lp/views``. The
outline, pins and straps are those of section 16, so placement and supply
stay. The chip times the ring links again with the new clock arrivals
(``clk_ring`` mean arrival 0.461 ns fast, 1.064 ns slow; ``clk`` 0.560 ns and
1.323 ns), and checks the ``vliw_word`` hold of the sequencer's launch with
the larger arc of section 17.3. The scan chains keep their ten chains of 577,
577, ..., 575 and 183 flops, in a new order.

18 Release 1.4: the macro at 160 MHz
====================================

Release 1.4 is superseded by release 1.6 (section 20). Its sign-off power of
23.52 mW weighs the SRAMs' access energy as if their enables were
independent; counted access by access on the same workload it draws about
24.58 mW, 0.58 mW above its limit of 24.0 mW (``runs/036-power-revision.rst``
section 4). Release 1.6 replaces it pin for pin within the limit.

18.1 What changed
-----------------

Release 1.4 adds ``alc_cluster_fast``, the low-power macro of release 1.3
signed off with ``clk`` at 6.25 ns (160 MHz) in the same outline
(``doc/plan.rst`` section 16, ``runs/032-speed-grade.rst``). Its cell is
still named ``alc_cluster``, with the ports, layers, edges, pin positions and
supply straps of section 16. Its RTL, function, scheduled latencies and scan
chain lengths are those of release 1.3. The views are built by ``make
fast-views`` into ``build/fast/views``, with the LEF, the timing models and
``MANIFEST.txt`` committed in ``views/1.4/``. The layout differs from release
1.3 in three ways:

- synthesis and every repair stage ran at 6.25 ns;
- the compute reset reaches its 5,183 register pins through a planned tree of
  743 buffers in five levels, in place of chains of up to 27 repair buffers;
- each SRAM's clock hangs on a buffer of its own beside its tap.

18.2 Clocks and budgets at 160 MHz
----------------------------------

``clk`` runs at 6.25 ns in func mode; ``clk_ring`` stays at 40 ns, the shift
clocks at 40 ns, and the uncertainty at 0.225 ns for setup and 0.05 ns for
hold. The port budgets keep their values in nanoseconds, since the chip's
wires and sending registers do not get faster. The share that each budget
leaves inside the macro and the worst model arc at the slow corner are listed
in the following table (from the mean clock arrival, section 5).

==============================================  ========  ============  ================================
Ports                                           Budget    Macro keeps   Worst slow arc of the model
==============================================  ========  ============  ================================
``vliw_valid``, ``vliw_word`` (inputs)          3.75 ns   2.275 ns      ``vliw_valid`` setup 0.354 ns
``vliw_stall`` (output)                         3.75 ns   2.275 ns      clock to output 2.044 ns
``sin_*``, ``sout_ready`` (inputs)              3.0 ns    3.025 ns      ``sin_valid`` setup 0.747 ns
``sout_valid``, ``sout_data`` (outputs)         3.0 ns    3.025 ns      clock to output 2.172 ns
``ring_*``, ``scan_in[9]``, ``scan_out[9]``     18.0 ns   21.775 ns     as in release 1.3
``scan_in[0..8]``, ``scan_out[0..8]`` in func   3.75 ns   2.275 ns      no register in func
==============================================  ========  ============  ================================

The scan ports of ``clk`` keep 3.75 ns in func, where ``scan_en`` is low and
they reach no register. The reset and crossing bounds are one ``clk`` period,
6.25 ns. The mean clock arrival at the registers is listed in the following
table, as the SDC of the views notes it.

============  ============  ============  ============
Clock         Slow          Typical       Fast
============  ============  ============  ============
``clk``       1.303 ns      0.846 ns      0.584 ns
``clk_ring``  1.061 ns      0.698 ns      0.484 ns
============  ============  ============  ============

18.3 Power
----------

The power at 160 MHz is listed in the following table beside release 1.3 at
133 MHz. The sustained figures are those of sign-off on the FIR workload at
each level's clock (window 3,856 to 17,617 ns at 6.25 ns); the idle figures
come from the project's own simulation (``make fast-power-idle``). The
energy per output is the sustained power over 8 cycles.

================================  =================  =================
Figure                            Release 1.3        Release 1.4
================================  =================  =================
Clock                             7.5 ns             6.25 ns
Sustained, total                  18.88 mW           23.52 mW
Clock network                     4.68 mW            6.23 mW
Registers                         9.09 mW            10.97 mW
Logic                             4.98 mW            6.16 mW
SRAMs                             0.13 mW            0.16 mW
Static drop, VDD                  0.118% (1.42 mV)   0.104% (1.25 mV)
Idle                              3.37 mW            4.41 mW
Energy per FIR output             1.13 nJ            1.18 nJ
================================  =================  =================

Four clusters on the chip draw 94.1 mW on the sustained workload at 160 MHz,
and 17.6 mW idle.

18.4 Timing models
------------------

The 160 MHz macro's models come from its own layout and pass the view check
(``make fast-views``, 425 arcs a corner). The arcs that differ most from
release 1.3 are listed in the following table (the largest table entry, in
ns).

=============================================  ========  ========  ========  ========
Arc                                            1.3 slow  1.4 slow  1.3 fast  1.4 fast
=============================================  ========  ========  ========  ========
``rst_n`` setup against ``clk``                4.966     3.359     1.896     1.169
``test_mode`` setup against ``clk``            4.896     3.170     1.871     1.115
``rst_ring_n`` setup against ``clk_ring``      2.173     4.171     0.818     1.518
``sin_valid`` setup                            1.574     0.747     0.504     0.201
``sout_ready`` setup                           0.828     0.427     0.252     0.093
``vliw_stall`` clock to output                 1.899     2.044     0.798     0.878
``sout_data`` clock to output, worst           1.763     2.172     0.736     0.907
``clk`` minimum period                         6.669     5.971     2.828     2.526
``clk_ring`` minimum period                    3.433     4.927     1.464     2.049
=============================================  ========  ========  ========  ========

The reset arcs against ``clk`` fall by up to 1.7 ns with the planned tree;
``rst_ring_n`` grows by 2.0 ns and stays far inside its 40 ns clock. The
``clk`` minimum period of the slow model is 5.971 ns, under the 6.25 ns of
the grade.

18.5 What the chip changes
--------------------------

To take the 160 MHz macro, the chip replaces the LEF, GDS, netlist, SPEF,
timing models, SDC and scan chain file with those of ``build/fast/views``,
and runs its sequencer and clusters at 6.25 ns with the budgets of section
18.2. The outline, pins and straps are those of section 16, so placement and
supply stay. The chip times the ring links and the ``vliw_word`` hold again
with the new clock arrivals. Its fill must raise the macro's line
capacitance by less than about 15%: with every capacitance 10% higher the
setup slack is +0.043 ns, and at 20% it is -0.192 ns on five endpoints
(``make fast-fill-margin``). A test program that releases a reset with
``test_mode`` = 1 keeps the arcs of section 18.4.


19 Release 1.5: the scratchpad derivative
=========================================

19.1 What changed
-----------------

Release 1.5 adds ``alc_cluster_sp512``, the low-power macro of release 1.3
with each scratchpad bank on an ``RM_IHPSG13_1P_512x32_c2_bm_bist``, so that
each bank holds 1,024 halfwords (``doc/plan.rst`` section 17,
``runs/034-scratchpad-derivative.rst``). Its cell is still named
``alc_cluster``, with the ports, layers, edges and pin order of section 2 and
the clocks of release 1.3. The views are built by ``make sp512-views`` into
``build/sp512/views``, with the LEF, the timing models and ``MANIFEST.txt``
committed in ``views/1.5/``. It differs from release 1.3 in these points:

- the outline is 1266.24 x 979.02 um (1,239,674 um2), so the pins, straps and
  die of section 16 do not apply;
- the scratchpad banks stand side by side at the north edge with their pins
  facing south, and the stream pairs keep their corners;
- the pointers and bounds are 10 bits, and the ring holds 91 bits a cluster,
  with every field from the inbound threshold up four bits higher
  (``doc/interface.rst`` section 7); the upper bounds reset to 1,023;
- the scan chains hold 578 flops each on chains 0 to 7, 573 on chain 8 and
  191 on the ``clk_ring`` chain 9, in a new order.

19.2 Outline and pins
---------------------

The die is the core of 1236.48 x 948.78 um plus the margins of section 2.
The pin groups are listed in the following table, with the positions of
their centres.

==============================================  ======  ================  ==============
Pins                                            Count   Position (um)     Layer
==============================================  ======  ================  ==============
``scan_in[0..9]``                               10      y 339.36 to       Metal3
                                                        377.16
``scan_out[0..9]``                              10      y 381.36 to       Metal3
                                                        419.16
ring group, ``rst_ring_n`` to ``ring_out``      7       y 423.36 to       Metal3
                                                        448.56
``vliw_valid``, ``vliw_word[0..55]``            57      y 452.76 to       Metal3
                                                        687.96
``scan_en``, ``test_mode``, ``rst_n``, ``clk``  4       y 692.16 to       Metal3
                                                        704.76
``vliw_word[56..111]``, ``vliw_stall``          57      y 708.96 to       Metal3
                                                        944.16
``sin_valid``, ``sin_data[0..31]``,             34      x 458.40 to       Metal2, Metal4
``sin_ready``                                           616.80
``sout_ready``, ``sout_data[0..31]``,           34      x 649.92 to       Metal2, Metal4
``sout_valid``                                          808.32
==============================================  ======  ================  ==============

The west pins stand 4.20 um apart (ten tracks) and the south pins 4.80 um
(ten tracks), alternating between Metal2 and Metal4 from the west end of
each group. ``clk`` lies at y = 704.76 um and ``clk_ring`` at y = 427.56 um.
The supply straps keep the layers and widths of section 16.2, with the 12
VSS straps at x = 54.00 + 100 *n* um and the 12 VDD straps at
x = 104.00 + 100 *n* um.

19.3 Clocks and budgets
-----------------------

``clk`` runs at 7.5 ns and ``clk_ring`` at 40 ns, with the budgets and
uncertainty of release 1.3. The mean clock arrival at the registers, from
the clock pin, is listed in the following table as the views' SDC notes it.

============  ============  ============  ============
Clock         Slow          Typical       Fast
============  ============  ============  ============
``clk``       1.404 ns      0.906 ns      0.616 ns
``clk_ring``  0.826 ns      0.538 ns      0.370 ns
============  ============  ============  ============

The skew of ``clk`` is 0.138 ns at the slow corner, every port register lies
within 0.081 ns of the mean, and the clock slew is at most 58 ps at the
typical corner.

19.4 Timing models
------------------

The models come from the derivative's own layout and pass the view check
(``make sp512-views``, 425 arcs a corner). The arcs that differ most from
release 1.3 are listed in the following table (the view check's arc tables,
the worst bit of a bus, in ns).

=============================================  ========  ========  ========  ========
Arc                                            1.3 slow  1.5 slow  1.3 fast  1.5 fast
=============================================  ========  ========  ========  ========
``rst_ring_n`` setup against ``clk_ring``      2.010     3.219     0.764     1.198
``test_mode`` setup against ``clk_ring``       2.145     2.875     0.827     1.066
``rst_n`` setup against ``clk``                4.803     4.248     1.842     1.585
``sin_valid`` setup                            1.410     0.647     0.450     0.142
``sin_valid`` hold                             0.611     0.844     0.304     0.409
``scan_en`` setup against ``clk``              1.246     1.731     0.532     0.655
``sin_ready`` clock to output                  2.216     2.591     0.908     1.067
``clk`` minimum period                         6.669     7.145     2.828     2.968
``clk_ring`` minimum period                    3.433     4.533     1.464     1.877
=============================================  ========  ========  ========  ========

The ``clk`` minimum period of the slow model is 7.145 ns, under the 7.5 ns
clock, and is set by the scratchpad read. Every data port stays inside its
budget.

19.5 Power
----------

The power is listed in the following table beside release 1.3. The
sustained figures are those of sign-off on the FIR workload at 7.5 ns. The
derivative's sign-off adds the stream SRAMs' access power that the analysis
leaves out (0.221 mW an instance, counted edge by edge by ``make
sp512-sram-energy``); the same count gives release 1.3 0.951 mW of SRAM
access power, against the 0.130 mW of its sign-off.

================================  =====================  =====================
Figure                            Release 1.3            Release 1.5
================================  =====================  =====================
Sustained, total                  18.88 mW (19.76 mW     19.86 mW
                                  with the SRAM count)
Clock network                     4.68 mW                4.99 mW
Registers                         9.09 mW                9.17 mW
Logic and repair                  4.98 mW                4.68 mW
SRAMs                             0.13 mW                1.01 mW
Static drop, VDD                  0.118% (1.42 mV)       0.094% (1.13 mV)
Idle                              3.37 mW                3.60 mW
Energy per FIR output             1.13 nJ                1.19 nJ
================================  =====================  =====================

Four clusters on the chip draw 79.4 mW on the sustained workload and
14.4 mW idle. A program that reads and writes the scratchpad adds, for each
access, 36.0 pJ a read or 42.3 pJ a write of a 512 x 32 bank.

19.6 What the chip changes
--------------------------

To take the derivative, the chip replaces the LEF, GDS, netlist, SPEF,
timing models, SDC and scan chain file with those of ``build/sp512/views``,
places the larger outline and connects its pins and straps at the positions
of section 19.2. The ring chain of four derivative clusters is 364 bits
long, and the software that writes the settings uses the map of
``doc/plan.rst`` section 17.2. The chip times the ring links and the
``vliw_word`` hold again with the clock arrivals of section 19.3. Its fill
may raise the macro's line capacitance by up to 20%: the setup slack is
+0.255 ns with every capacitance 10% higher and +0.050 ns at 20%
(``make sp512-fill-margin``).


20 Release 1.6: the 160 MHz macro within its power limit
========================================================

20.1 What changed
-----------------

Release 1.6 adds ``alc_cluster_fast_b``, a revision of the 160 MHz macro of
release 1.4 that a chip places in its stead. Its cell is named
``alc_cluster``; its outline (1204.32 x 933.66 um), pins with their layers
and rectangles, straps and grid are those of release 1.4, which ``make
fastb-check-pins`` compares with ``views/1.4/alc_cluster.lef``. Its RTL,
function, scheduled latencies, ports and scan chain lengths are those of
release 1.4 (and 1.3), and its limits are those of release 1.4. The layout
differs (``doc/plan.rst`` section 18, ``runs/036-power-revision.rst``):

- placement at a target density of 0.95 in place of 0.75;
- a clock tree built from ``sg13g2_buf_2``, ``buf_4`` and ``buf_8`` below
  its root, at a leaf span of 150 um, with no ``buf_16`` at the leaves and
  the clock gates, and no SRAM clock buffers;
- every repair with 0.2 ns of setup margin, and the ECO at 1.2 times the
  capacitance.

The planned reset tree of release 1.4 stays. The views are built by ``make
fastb-views`` into ``build/fastb/views``, with the LEF, the timing models and
``MANIFEST.txt`` committed in ``views/1.6/``.

20.2 Power
----------

The sign-off of release 1.6 adds the SRAM access power that its power
analysis leaves out, 0.177 mW to each of the six 256 x 32 instances
(1.062 mW; the count gives 1.058 mW on the four stream SRAMs, and the
scratchpad banks are not accessed by the workload). The figures on the FIR
workload at 6.25 ns (window 3,856 to 17,617 ns) are listed in the following
table. Figures with the count are the sign-off total plus the counted
access power less the analysis's own weighing of the same conditions.

==================================  =================  =================
Figure                              Release 1.4        Release 1.6
==================================  =================  =================
Sustained, sign-off analysis        23.52 mW           22.68 mW
Sustained, with the access count    24.58 mW           23.74 mW (sign-off)
Limit                               24.0 mW            24.0 mW
Clock network                       6.23 mW            5.47 mW
Registers                           10.97 mW           10.98 mW
Logic and repair                    6.16 mW            6.07 mW
Static drop, VDD                    0.104%             0.187%
Idle (own simulation)               4.41 mW            3.82 mW
Energy per FIR output, with count   1.23 nJ            1.19 nJ
==================================  =================  =================

Four clusters draw 95.0 mW on the sustained workload at 160 MHz with the
access power counted, and 15.3 mW idle. The margin under the limit is
0.26 mW a cluster; glitch power is not counted. The access power sits on the
stream SRAMs in the cluster (about 0.26 to 0.29 mW each), while sign-off
spreads it over all six SRAMs for its static drop analysis.

20.3 Clocks and budgets
-----------------------

The budgets, modes and uncertainties are those of section 18.2. The mean
clock arrival at the registers, as the SDC of the views notes it:

============  ============  ============  ============
Clock         Slow          Typical       Fast
============  ============  ============  ============
``clk``       1.259 ns      0.812 ns      0.551 ns
``clk_ring``  1.002 ns      0.652 ns      0.448 ns
============  ============  ============  ============

The port registers of ``clk`` lie within 0.077 ns of the mean at the slow
corner (release 1.4: 0.052 ns). The skew over all registers is 0.282 ns
against 0.155 ns, mostly between gated and free branches inside the macro.

20.4 Timing models
------------------

The models come from the revision's own layout and pass the view check (425
arcs a corner). ``make fastb-compare-arcs`` times the 1.4 and 1.6 models in
the same port environment; 211, 172 and 59 arcs of 425 are worse for the
chip by more than 0.05 ns at the slow, typical and fast corners. The arcs
that change most are listed in the following table (ns).

=============================================  ========  ========  ========  ========
Arc                                            1.4 slow  1.6 slow  1.4 fast  1.6 fast
=============================================  ========  ========  ========  ========
``test_mode`` setup against ``clk``            3.156     4.047     1.109     1.426
``rst_n`` setup against ``clk``                3.327     4.029     1.156     1.400
``ring_capture`` setup against ``clk_ring``    2.604     3.354     0.898     1.151
``ring_out`` clock to output                   2.070     2.540     -         -
``vliw_word`` hold, worst                      0.519     0.980     0.265     0.413
``sin_data`` hold, worst                       0.519     0.925     0.279     0.404
``sout_ready`` setup                           -         -         0.079     0.224
``clk`` minimum period                         5.971     5.954     2.526     2.530
``clk_ring`` minimum period                    4.927     4.175     2.049     1.713
=============================================  ========  ========  ========  ========

Every arc stays inside its port budget. The ``vliw_word`` hold of 0.980 ns
at the slow corner stays below the 0.991 ns of release 1.1.

20.5 What the chip changes
--------------------------

To take release 1.6 in place of release 1.4, the chip replaces the LEF,
GDS, netlist, SPEF, timing models, SDC and scan chain file with those of
``build/fastb/views`` (listed in ``views/1.6/MANIFEST.txt``). Placement,
pins, supply and the budgets stay. The chip times again with the new
models: the ``vliw_word`` and ``sin_data`` hold of its launching registers
(up to 0.149 ns more at the fast corner), the reset and ``test_mode``
setup, and the ring links with the new ``clk_ring`` arrivals. Its fill must
raise the macro's line capacitance by less than about 15%: the setup slack
is +0.073 ns with every capacitance 10% higher and -0.151 ns at 20%
(``make fastb-fill-margin``). The scan chains keep ten chains of the
lengths of release 1.4, in a new order.


21 Release 1.7: the tall derivative for column placement
========================================================

21.1 What changed
-----------------

Release 1.7 adds ``alc_cluster_tall``, the 160 MHz macro of release 1.6 in
an outline of 929.28 x 1209.60 um (1,124,057 um2, height over width 1.3017)
for a chip that runs its stream register file as a vertical strip and
stacks two clusters in a column on each side of it. The cell is named
``alc_cluster``. Its RTL, function, scheduled latencies, ports, scan chain
lengths, clocks and port budgets are those of release 1.6, and its final
netlist is proved equal to that RTL. The layout differs (``doc/plan.rst``
section 19, ``runs/038-tall-outline.rst``):

- the six SRAMs stand in one column at the east edge, from the north the
  scratchpad pair, the inbound pair, a pocket of 297 um for the stream pins
  and logic, and the outbound pair; the logic fills the band of 473 um west
  of the column;
- the stream pins lie on the east edge, the other signal pins on the west
  edge;
- the clock tree is that of release 1.6 at a leaf span of 100 um.

The views are built by ``make tall-views`` into ``build/tall/views``, with
the LEF, the timing models and ``MANIFEST.txt`` committed in
``views/1.7/``.

21.2 Column arrangement and pins
--------------------------------

In the chip's west column the macro is placed as drawn (R0), with its
streams facing east to the stream register file and its broadcast pins
facing the column's outer channel. In the east column it is placed mirrored
about its vertical axis (MY), and the abstract declares ``SYMMETRY Y`` for
that placement only. The pins are listed in the following table in R0;
under MY each keeps its y and its layer, and its x becomes 929.28 um less
its x, so the two groups change edges.

==================  =====  ============  ==============================  ============
Group               Pins   Edge in R0    y of the pin centres (um)       Pitch
==================  =====  ============  ==============================  ============
Broadcast (VLIW,    145    west          332.64 to 876.96, south to      3.78 um
stall, ring,                             north in the order of release
clocks, reset,                           1.6; ``clk`` at 661.50,
test, scan)                              ``rst_n`` 657.72, ``clk_ring``
                                         412.02
``sin_*``           34     east          466.62 to 577.50,               3.36 um
                                         ``sin_valid`` at the top
``sout_*``          34     east          328.02 to 438.90,               3.36 um
                                         ``sout_valid`` at the bottom
==================  =====  ============  ==============================  ============

Every signal pin is 1.0 x 0.2 um on Metal3 at the die edge, on the 0.42 um
track grid. The supply pins are the TopMetal1 straps, 4.0 um wide, from
y = 14.90 to 1194.70 um, listed in the following table.

=====  =====================================  =====================================
Net    R0, centre x (um)                      MY, centre x (um)
=====  =====================================  =====================================
VSS    64.64 + 100 n, n = 0 to 8              the same nine positions
VDD    114.64 + 100 n, n = 0 to 7             the same eight positions
=====  =====================================  =====================================

The straps stand symmetric about x = 464.64 um, net for net, so a chip grid
on a 100 um pitch meets them at the same offsets in both columns: with the
macro's origin 64.64 um short of a chip VSS position, the VSS straps fall
on the chip's VSS positions and the VDD straps 50 um from them. The
obstructions cover the whole die on Metal1 to Metal5 with a notch at each
signal pin, so they mirror with the pins. The floorplan check of the level
fails on a strap without its mirror image (``make tall-check-floorplan``,
self-test ``make tall-check-mirror-selftest``).

21.3 Power
----------

The sign-off of release 1.7 adds the SRAM access power as release 1.6 does
(0.177 mW to each 256 x 32, checked against the count by ``make
tall-sram-energy``). The figures on the FIR workload at 6.25 ns are listed in
the following table.

==================================  =================  =================
Figure                              Release 1.6        Release 1.7
==================================  =================  =================
Sustained, sign-off analysis        22.68 mW           22.32 mW
Sustained, with the access power    23.74 mW           23.39 mW
Limit                               24.0 mW            24.0 mW
Clock tree buffers and gates        5.47 mW            5.31 mW
Registers                           10.98 mW           10.94 mW
Logic and repair                    6.07 mW            5.92 mW
Static drop, VDD                    0.187%             0.153%
Idle (own simulation)               3.82 mW            3.63 mW
Energy per FIR output, with count   1.19 nJ            1.17 nJ
==================================  =================  =================

Four clusters draw 93.5 mW on the sustained workload at 160 MHz with the
access power counted, and 14.5 mW idle. The margin under the limit is
0.61 mW a cluster; glitch power is not counted.

21.4 Clocks, budgets and timing models
--------------------------------------

The budgets, modes and uncertainties are those of section 18.2. The mean
clock arrival at the registers, as the SDC of the views notes it:

============  ============  ============  ============
Clock         Slow          Typical       Fast
============  ============  ============  ============
``clk``       1.219 ns      0.774 ns      0.515 ns
``clk_ring``  0.797 ns      0.524 ns      0.363 ns
============  ============  ============  ============

The port registers of ``clk`` lie within 0.112 ns of their mean at the slow
corner (0.054 ns typical, 0.036 ns fast); the latest are the stream port
registers at the east edge. The models pass the view check (425 arcs a
corner). ``make tall-compare-arcs`` times the 1.6 and 1.7 models in the same
port environment; 182, 155 and 90 arcs of 425 are worse for the chip by
more than 0.05 ns at the slow, typical and fast corners, most of them by
the earlier clock. The arcs that change most are listed in the following
table (ns).

=============================================  ========  ========  ========  ========
Arc                                            1.6 slow  1.7 slow  1.6 fast  1.7 fast
=============================================  ========  ========  ========  ========
``sin_ready`` shortest clock to output         2.504     2.021     0.990     0.799
``ring_out`` shortest clock to output          2.406     2.002     -         -
``vliw_word[16]`` setup                        -0.640    -0.162    -0.272    -0.076
``sin_data[11]`` setup                         -0.596    -0.174    -0.264    -0.088
``test_mode`` hold against ``clk``             0.114     0.371     0.080     0.151
``vliw_word`` hold, worst                      0.980     0.877     0.413     0.358
``sin_data`` hold, worst                       0.945     0.760     0.413     0.333
Clock to output against ``clk``, longest       2.600     2.367     1.037     0.940
=============================================  ========  ========  ========  ========

Every arc stays inside its port budget.

21.5 What the chip changes
--------------------------

A chip takes release 1.7 as a new macro: its LEF, GDS, netlist, SPEF,
timing models, SDC and scan chain file are those of ``build/tall/views``
(listed in ``views/1.7/MANIFEST.txt``). It places the macro in R0 in the
west column and in MY in the east column, with the macro's origin on its
strap grid as in section 21.2, and routes the stream register file to the
east pins (R0) or the west pins (MY) in the order of section 21.2. Its
TopMetal2 grid joins the straps through TopVia2 cuts, at least two a strap
crossing. The chip times the ports with the 1.7 models; the shortest
clock-to-output of ``sin_ready`` and ``sout_*`` falls by up to 0.48 ns at
the slow corner, which takes from the hold of the stream register file's
capture registers. Its fill must raise the macro's line capacitance by
less than about 19%: the setup slack is +0.188 ns with every capacitance
10% higher and -0.016 ns at 20% (``make tall-fill-margin``). The scan chains
keep ten chains of the lengths of release 1.6, in a new order.

22 Release 1.8: the compact revision for the four-cluster chip
==============================================================

22.1 What changed
-----------------

Release 1.8 adds ``alc_cluster_compact``, the 160 MHz power revision of
release 1.6 laid out again at 70% starting utilization in an outline of
1177.92 x 907.20 um (1,068,609 um2, width over height 1.2984), 55,816 um2
smaller than release 1.6's. Release 2.0 supersedes it (section 24). The cell is named ``alc_cluster``. Its RTL, function,
scheduled latencies, ports, scan chain lengths, clocks and port budgets are
those of release 1.6, and its final netlist is proved equal to that RTL.
The layout differs (``doc/plan.rst`` section 20,
``runs/040-compact-outline.rst``):

- the stream pairs keep the south corners, and the scratchpad pair stands
  in the north-east corner above the outbound pair;
- the pins keep the sides and order of release 1.6 on the smaller die;
- the clock tree is built of ``sg13g2_buf_2`` and ``buf_4`` at a leaf span
  of 100 um, and the clock comes about 0.21 ns later.

The views are built by ``make compact-views`` into ``build/compact/views``,
with the LEF, the timing models and ``MANIFEST.txt`` committed in
``views/1.8/``.

22.2 Outline and pins
---------------------

The pins are listed in the following table against release 1.6. Every
signal pin is 1.0 x 0.2 um at the die edge, on the track grid of its layer.

==================  =====  ======  ==============================  ==============================
Group               Pins   Edge    Release 1.6                     Release 1.8
==================  =====  ======  ==============================  ==============================
Broadcast (VLIW,    145    west    y = 346.92 to 891.24 um at      y = 333.48 to 877.80 um at
stall, ring,                       3.78 um on Metal3; ``clk`` at   3.78 um on Metal3; ``clk`` at
clocks, reset,                     675.78, ``rst_n`` 672.00,       662.34, ``rst_n`` 658.56,
test, scan)                        ``clk_ring`` 426.30             ``clk_ring`` 412.86
``sin_*``           34     south   x = 458.88 to 585.60 um at      x = 459.84 to 570.72 um at
                                   3.84 um, Metal2 and Metal4      3.36 um, Metal2 and Metal4
``sout_*``          34     south   x = 619.20 to 745.92 um         x = 607.68 to 718.56 um
==================  =====  ======  ==============================  ==============================

Every pin keeps its order and layer; the broadcast pins move 13.44 um
down with the lower die, and the stream pins lie closer together in the
pocket between the south pairs (die x = 431.52 to 746.40 um). The supply
pins are the TopMetal1 straps, 4.0 um wide, from y = 14.90 to 892.30 um,
with centres at die x = 63.92 + 100 n um (VSS) and 113.92 + 100 n um
(VDD), n = 0 to 10 for each. The obstructions cover the whole die
on Metal1 to Metal5 with a notch at each signal pin.

22.3 Power
----------

The sign-off of release 1.8 adds the SRAM access power as release 1.6 does
(0.177 mW to each 256 x 32, checked against the count by ``make
compact-sram-energy``). The figures on the FIR workload at 6.25 ns are
listed in the following table.

==================================  =================  =================
Figure                              Release 1.6        Release 1.8
==================================  =================  =================
Sustained, sign-off analysis        22.68 mW           22.00 mW
Sustained, with the access power    23.74 mW           23.07 mW
Limit                               24.0 mW            24.0 mW
Clock tree buffers and gates        5.47 mW            4.97 mW
Registers                           10.98 mW           10.96 mW
Logic and repair                    6.07 mW            5.92 mW
Static drop, VDD                    0.187%             0.104%
Idle (own simulation)               3.82 mW            3.39 mW
Energy per FIR output, with count   1.19 nJ            1.15 nJ
==================================  =================  =================

Four clusters draw 92.3 mW on the sustained workload at 160 MHz with the
access power counted, 2.7 mW less than four of release 1.6, and 13.6 mW
idle. The margin under the limit is 0.93 mW a cluster; glitch power is not
counted.

22.4 Clocks, budgets and timing models
--------------------------------------

The budgets, modes and uncertainties are those of section 18.2. The mean
clock arrival at the registers, as the SDC of the views notes it:

============  ============  ============  ============
Clock         Slow          Typical       Fast
============  ============  ============  ============
``clk``       1.470 ns      0.942 ns      0.628 ns
``clk_ring``  0.989 ns      0.636 ns      0.427 ns
============  ============  ============  ============

The port registers of ``clk`` lie within 0.138 ns of their mean at the slow
corner; the inbound port register ``u_inbound.beat_q`` is the latest, and
the VLIW port registers beside the clock pin the earliest. The models pass
the view check (425 arcs a corner). ``make compact-compare-arcs`` times the
1.6 and 1.8 models in the same port environment; 192, 174 and 157 arcs of
425 are worse for the chip by more than 0.05 ns at the slow, typical and
fast corners, most of them by the later clock. The arcs that change most
are listed in the following table (ns).

=============================================  ========  ========  ========  ========
Arc                                            1.6 slow  1.8 slow  1.6 fast  1.8 fast
=============================================  ========  ========  ========  ========
``test_mode`` hold against ``clk``             0.114     1.018     0.080     0.423
``vliw_word[107]`` hold                        0.674     1.148     0.291     0.472
``sout_data[29]`` clock to output              2.175     2.769     0.894     1.069
=============================================  ========  ========  ========  ========

Every clock-to-output arc grows by 0.123 to 0.594 ns at the slow corner,
and every input setup arc falls by up to 0.785 ns. Every arc stays inside
its port budget.

22.5 What the chip changes
--------------------------

A chip takes release 1.8 as a new macro in place of release 1.6: its LEF,
GDS, netlist, SPEF, timing models, SDC and scan chain file are those of
``build/compact/views`` (listed in ``views/1.8/MANIFEST.txt``). The pins
keep their edges and order, so the sequencer's broadcast channel and the
stream register file meet them as before, at the positions of section
22.2. Its TopMetal2 grid joins the straps through TopVia2 cuts, at least
two a strap crossing. The chip times the ports with the 1.8 models: the
sequencer must hold ``vliw_word`` up to 0.47 ns longer after the clock
(0.18 ns at the fast corner) and ``test_mode`` up to 1.02 ns, and the
stream register file receives ``sout_*`` up to 0.59 ns later. Its fill must
raise the macro's line capacitance by less than about 20%: the setup slack
is +0.188 ns with every capacitance 10% higher and +0.020 ns at 20%
(``make compact-fill-margin``). The scan chains keep ten chains of the
lengths of release 1.6, in a new order.

23 Release 1.9: the filled compact macro
========================================

23.1 What changed
-----------------

Release 1.9 adds ``alc_cluster_compact_fill``, release 1.8 filled for
hand-off. Its cells, wires, vias, pins, power grid, netlist and scan chains
are those of release 1.8: every line of its final DEF outside the fill
equals release 1.8's (``make filled-check-frozen``), and sign-off's frozen
check holds the netlist, placement, clock tree, ports, pins and outline.
It adds 139,020 metal fill shapes, held in the database and the DEF, and
2,498 front-end fill shapes, drawn in the GDS alone. The cell is named
``alc_cluster``, and its outline, pins and supply straps are those of
section 22.2. The views are built by ``make filled-views`` into
``build/compact_fill/views``, with the LEF, the timing models and
``MANIFEST.txt`` committed in ``views/1.9/``.

23.2 Fill and density
---------------------

The fill of each layer and the density that the kit's rules judge are
listed in the following table (``make filled-density``; windows of 800 um,
and a band of 100 um along the die edge).

==========  =======  ========  =========  =========  ==========  =========
Layer       Shapes   Fill,     Die, 1.8   Die, 1.9   Worst       Edge band
                     um2                             window      1.8 / 1.9
==========  =======  ========  =========  =========  ==========  =========
Activ       1,117    10,053    35.66%     36.60%     37.07%      28.0 / 30.6
GatPoly     1,381    5,524     17.87%     18.39%     17.59%      19.5 / 20.8
Metal1      11,215   77,208    34.11%     41.33%     40.73%      25.0 / 42.4
Metal2      38,306   191,836   17.50%     35.45%     31.31%      17.0 / 48.3
Metal3      26,762   161,836   21.47%     36.61%     31.99%      18.3 / 48.7
Metal4      22,871   219,456   18.68%     39.21%     33.70%      19.4 / 54.5
Metal5      36,214   299,729   8.73%      36.78%     33.47%      6.2 / 47.4
TopMetal1   3,652    354,550   7.23%      40.41%     36.25%      5.5 / 49.2
TopMetal2   0        0         0.00%      0.00%      0.00%       0 / 0
==========  =======  ========  =========  =========  ==========  =========

Every rule of the kit's density deck passes but ``TM2.c``, the 25% minimum
of TopMetal2, which the macro leaves to the chip. No fill lies over an SRAM
on Metal1 to Metal5, within 2.0 um of a signal pin on its layer, within
1.0 um of the die edge (3.0 um on TopMetal1), or within 1.0 um of a clock
or port wire on Metal3 and above. The GDS grows from 36.1 to 45.2 MB.

23.3 What the chip's fill does
------------------------------

- TopMetal2 over the macro is the chip's: the abstract leaves it free, and
  the chip's grid and fill must bring it to 25% in every window over the
  macro, as over the rest of the chip.
- The abstract obstructs Metal1 to Metal5 over the whole die, with a notch
  at each signal pin, and now TopMetal1 too, over the whole die but the 22
  supply straps, which stay reachable from TopMetal2. The chip's fill keeps
  out of the obstructions.
- The macro's fill keeps 1.0 um (3.0 um on TopMetal1) inside the outline,
  so the chip's fill may come up to the outline and still keep the kit's
  filler spacing across it.
- A chip window that crosses the macro's edge sees the edge band of the
  table above: every metal between 42 and 55% within 100 um of the edge,
  Activ at 30.6%.

23.4 Timing and power with the fill
-----------------------------------

Sign-off's extraction leaves the fill out, so its figures for release 1.9
are release 1.8's (``power_mw`` 23.066 mW, setup +0.220 ns, hold +0.064
ns). The project's extraction takes the fill as capacitance to ground, an
upper bound, and adds 4.37% to the nets (3.47% to the clock nets, 29.4% to
the nets on a signal pin). The figures with the fill are listed in the
following table (own reports, ``make filled-checks``).

=====================================  ===========  ===========
Figure                                 Release 1.8  Release 1.9
=====================================  ===========  ===========
Setup, slow / fast                     +0.213 /     +0.210 /
                                       +1.514 ns    +1.505 ns
Hold, slow / fast                      +0.275 /     +0.268 /
                                       +0.067 ns    +0.064 ns
Hold, clock filled and data bare       --           +0.064 ns
Setup, data filled and clock bare      --           +0.198 ns
Bypass loop, slow                      +0.532 ns    +0.476 ns
Setup at 1.1 / 1.2 times the           +0.188 /     +0.168 /
capacitance                            +0.020 ns    -0.071 ns
Skew, slow                             0.246 ns     0.262 ns
Port-register spread, slow             0.135 ns     0.155 ns
Own power estimate                     22.118 mW    22.282 mW
With the SRAM access power             23.180 mW    23.344 mW
Idle (own)                             3.388 mW     3.422 mW
=====================================  ===========  ===========

The timing models carry the fill. The mean ``clk`` arrival that the SDC
notes moves from 1.470, 0.942 and 0.628 ns to 1.484, 0.951 and 0.633 ns at
the slow, typical and fast corners. ``make filled-compare-arcs`` finds 27,
6 and 1 of 425 arcs worse for the chip than release 1.8's by more than
0.05 ns; the largest changes are listed in the following table (ns, slow
corner).

=============================================  ========  ========
Arc                                            1.8       1.9
=============================================  ========  ========
``scan_out[8]`` clock to output                2.701     2.862
``scan_in[9]`` setup against ``clk_ring``      -0.250    -0.118
``ring_capture`` setup against ``clk_ring``    3.392     3.512
``vliw_stall`` clock to output                 2.603     2.708
``sin_ready`` clock to output                  2.802     2.888
=============================================  ========  ========

Every arc stays inside its port budget (the models pass the view check).

23.5 What the chip changes
--------------------------

A chip takes release 1.9 in place of release 1.8 by its views in
``build/compact_fill/views`` (listed in ``views/1.9/MANIFEST.txt``): the
same pins and straps, the abstract with TopMetal1 obstructed, the GDS with
the fill, and the timing models and SPEF with the fill's capacitance. It
times the ports with the 1.9 models, fills TopMetal2 over the macro, and
runs the kit's density rules on the chip, where the macro's own layers
already meet them.

24 Release 2.0: the clocked compute reset
=========================================

24.1 What changed
-----------------

Release 2.0 adds ``alc_cluster_eco2``, release 1.9 with the clocked
compute reset of ``doc/plan.rst`` section 10.2. A second synchronizer
samples ``rst_n`` and drives the reset tree, so the clear of every compute
register but the ``vliw_stall``, ``sin_ready`` and ``sout_valid`` flops
starts at a ``clk`` edge, and no SRAM input changes between edges when
``rst_n`` falls. The patched netlist is laid out again with the settings of
release 1.8 and filled with the plan of release 1.9. Sign-off's frozen
check holds its ports, pin shapes, pin order and outline to release 1.9's,
so the chip takes it in place of release 1.9 by its views in
``build/eco2_fill/views``, with the LEF, the timing models and
``MANIFEST.txt`` committed in ``views/2.0/``. The cell is named
``alc_cluster``.

24.2 What the chip must do
--------------------------

- Hold ``rst_n`` low over at least two rising ``clk`` edges, so that the
  clocked form is asserted. Words and beats taken before the fall may go on
  for two or three edges and are then lost. Every scratchpad halfword that
  no word taken before the fall was writing keeps its value.
- With ``test_mode`` = 1, assert ``rst_n`` from a rising ``clk`` edge to
  6.1 ns before the next one, which a 6.25 ns clock leaves 0.15 ns for, so
  a test clock of 10 ns or more is needed, and ``rst_ring_n`` from 0.25 ns after
  a rising ``clk`` edge to 1.82 ns before the next, and release both clear
  of the edges as before. The synchronizers are bypassed, so the clears
  reach the registers directly, and the scratchpad enables settle up to
  6.09 ns after ``rst_n`` at the slow corner (run 047).
- Do not assert ``rst_ring_n`` in the ``clk_ring`` cycle after an edge with
  ``ring_update`` high, nor in the ``clk`` cycle that ends at the third
  rising edge after ``rst_n`` rises. The ring's settings register clears at
  once, as in every release before 2.1, and a capture of the settings in use
  in progress then can take a mix of the old and the default settings, which
  act until the capture at the end of the ring reset.

24.3 Timing, power and density
------------------------------

The figures of release 2.0 against release 1.9 are listed in the following
table. Sign-off's figures leave the fill out (run 045); the own figures
take the fill as capacitance to ground (``make eco2-checks``, against
``make filled-checks`` of run 043).

=====================================  ===========  ===========
Figure                                 Release 1.9  Release 2.0
=====================================  ===========  ===========
Sign-off setup, slow                   +0.220 ns    +0.264 ns
Sign-off hold, fast                    +0.064 ns    +0.082 ns
Sign-off ``power_mw``, access power    23.066 mW    22.889 mW
included
Own setup, slow / fast                 +0.210 /     +0.237 /
                                       +1.505 ns    +1.612 ns
Own hold, slow / fast                  +0.268 /     +0.255 /
                                       +0.064 ns    +0.083 ns
Bypass loop, slow                      +0.476 ns    +0.386 ns
Setup at 1.1 / 1.2 times the           +0.168 /     +0.075 /
capacitance                            -0.071 ns    -0.092 ns
Compute reset recovery, slow           +3.762 ns    +3.355 ns
Compute reset removal, fast            +0.567 ns    +0.670 ns
Skew, slow (own)                       0.262 ns     0.400 ns
Port-register spread, slow (own)       0.155 ns     0.119 ns
Own power estimate                     22.282 mW    22.128 mW
Idle (own)                             3.422 mW     3.462 mW
Metal2 density                         35.45%       35.66%
=====================================  ===========  ===========

The layout is new, so its timing models differ from release 1.9's more
than a fill does: ``make eco2-compare-arcs`` finds 127, 105 and 88 of 425
arcs worse for the chip by more than 0.05 ns at the slow, typical and fast
corners. The largest are ``test_mode`` setup against ``clk_ring`` (1.998 to
2.717 ns at the slow corner), the shortest clock to output of ``ring_out``,
``scan_out[9]`` and ``sin_ready`` (2.772 to 2.250, 2.783 to 2.261 and
2.781 to 2.311 ns), which the chip's hold sees, and the setup of the upper
``vliw_word`` bits (-0.804 to -0.402 ns). Every arc stays inside its port
budget (the models pass the view check), and the chip times its ports with
the 2.0 models.

25 Release 2.1: the two-form ring reset
=======================================

25.1 What changed
-----------------

Release 2.1 adds ``alc_cluster_eco3``, release 2.0 with the ring reset of
``doc/plan.rst`` section 10.2 in two forms and every SRAM enable gated by the
clocked compute reset. A ring reset no longer changes the data or the enable
of a load of the settings in use between ``clk`` edges, and the scratchpads
are off from the edge after the compute reset reaches the registers. The
patched netlist is laid out again with the settings of release 1.8 and a
clock-tree skew limit of 0.18 ns, and filled with the plan of release 1.9.
Sign-off's frozen check holds its ports, pin shapes, pin order and outline
to release 1.9's, so the chip takes it in place of release 2.0 by its views
in ``build/eco3_fill/views``, with the LEF, the timing models and
``MANIFEST.txt`` committed in ``views/2.1/``. The cell is named
``alc_cluster``.

25.2 What the chip must do
--------------------------

- Hold ``rst_n`` low over at least two rising ``clk`` edges, as for release
  2.0.
- Hold ``rst_ring_n`` low over at least two rising ``clk`` edges and over at
  least one rising ``clk_ring`` edge that comes 2 ns or more after the fall
  (the layout needs 0.229 ns, run 047).
- At power-up, hold ``rst_ring_n`` low over at least two rising ``clk_ring``
  edges, and ``rst_n`` low until the fourth rising ``clk`` edge after the
  second of them.
- Do not assert ``rst_ring_n`` from three ``clk`` periods before to two after
  the third rising ``clk`` edge after ``rst_n`` rises while a ring update can
  act at a ``clk_ring`` edge in the cycle that ends at that edge.
- With ``test_mode`` = 1, assert ``rst_n`` and ``rst_ring_n`` from 1.0 ns
  after a rising ``clk`` edge to 3.5 ns before the next, and release them
  clear of the edges as before. The layout needs ``rst_n`` within 0.000 ns
  after and 3.200 ns before, and ``rst_ring_n`` within 0.496 ns after and
  2.804 ns before, at both corners (run 047).

The rule of release 2.0 against a ring reset in the ``clk_ring`` cycle after
an update is gone.

25.3 Timing, power and density
------------------------------

The figures of release 2.1 against release 2.0 are listed in the following
table. Sign-off's figures leave the fill out; the own figures take the fill
as capacitance to ground (``make eco3-checks``, against ``make eco2-checks``
of run 045).

=====================================  ===========  ===========
Figure                                 Release 2.0  Release 2.1
=====================================  ===========  ===========
Sign-off setup, slow                   +0.264 ns    +0.244 ns
Sign-off hold, fast                    +0.082 ns    +0.062 ns
Sign-off ``power_mw``, access power    22.889 mW    23.212 mW
included
Static drop                            0.126%       0.112%
Synthesized cells                      20,161       20,302
Own setup, slow / fast                 +0.237 /     +0.235 /
                                       +1.612 ns    +1.499 ns
Own hold, slow / fast                  +0.255 /     +0.218 /
                                       +0.083 ns    +0.065 ns
Bypass loop, slow                      +0.386 ns    +0.524 ns
Setup at 1.1 / 1.2 times the           +0.075 /     +0.209 /
capacitance                            -0.092 ns    -0.010 ns
Compute reset recovery, slow           +3.355 ns    +3.418 ns
Compute reset removal, fast            +0.670 ns    +0.615 ns
Skew, slow (own)                       0.400 ns     0.296 ns
Port-register spread, slow (own)       0.119 ns     0.120 ns
Mean ``clk`` arrival, slow (own)       1.631 ns     1.785 ns
Own power estimate                     22.128 mW    22.433 mW
Idle (own)                             3.462 mW     3.607 mW
Metal2 density                         35.66%       35.38%
=====================================  ===========  ===========

``make eco3-compare-arcs`` finds 212, 210 and 201 of 425 arcs worse for the
chip than release 2.0's by more than 0.05 ns at the slow, typical and fast
corners, because the layout and its clock tree are new and the clock
arrives 0.154 ns later on the mean. The largest at the slow corner are
listed in the following table (ns).

=============================================  ========  ========
Arc                                            2.0       2.1
=============================================  ========  ========
``rst_ring_n`` setup against ``clk``           0.928     2.587
``rst_n`` setup against ``clk``                2.923     3.930
``test_mode`` hold against ``clk_ring``        -0.487    0.252
``sin_data[22]`` hold against ``clk``          0.744     1.168
``sout_data[28]`` clock to output              2.393     2.794
=============================================  ========  ========

Every arc stays inside its port budget (the models pass the view check), and
the chip times its ports with the 2.1 models. The setup arc of
``rst_ring_n`` comes from the new ``clk`` synchronizer, which samples the
pin as data under a bound of one ``clk`` period.

26 Release 2.2: the settled ring reset
======================================

26.1 What changed
-----------------

Release 2.2 adds ``alc_cluster_eco4``, release 2.1 with the compute side's
view of the ring reset of ``doc/plan.rst`` section 10.2, which lasts until
the ring's registers have cleared and been released. After both resets
end, the settings in use are those that a ring capture reads back, also
after a short ring reset met by a compute reset. The patched netlist is laid
out again with release 2.1's settings and constraints and filled with the
plan of release 1.9. Sign-off's frozen check holds its ports, pin shapes,
pin order and outline to release 1.9's, so the chip takes it in place of
release 2.1 by its views in ``build/eco4_fill/views``, with the LEF, the
timing models and ``MANIFEST.txt`` committed in ``views/2.2/``. The cell is
named ``alc_cluster``.

26.2 What the chip must do
--------------------------

- Hold ``rst_n`` low for at least two ``clk`` periods.
- Hold ``rst_ring_n`` low for at least two ``clk`` periods and over at least
  one rising ``clk_ring`` edge that comes 2 ns or more after the fall and
  2 ns or more before the rise (the layout needs 0.160 ns before that edge
  and 0.939 ns after it, run 049).
- At power-up, hold ``rst_ring_n`` low over at least two rising ``clk_ring``
  edges, and ``rst_n`` low until the fourth rising ``clk`` edge after the
  second of them.
- Make a ring update that must not be lost from the fourth rising
  ``clk_ring`` edge after ``rst_ring_n`` rises.
- Do not assert ``rst_ring_n`` from three ``clk`` periods before to two after
  the third rising ``clk`` edge after ``rst_n`` rises while a ring update can
  act at a ``clk_ring`` edge in the cycle that ends at that edge.
- With ``test_mode`` = 1, assert ``rst_n`` and ``rst_ring_n``, and release
  ``rst_ring_n``, from 1.0 ns after a rising ``clk`` edge to 3.5 ns before
  the next, and release both clear of the edges of the clocks that they
  reset. The layout needs ``rst_n`` within 0.000 ns after and 2.554 ns
  before, and ``rst_ring_n`` within 0.115 ns after and 3.070 ns before, at
  both corners (run 049).

The margins of the shortest resets hold for releases 2.0 and 2.1 as well,
whose rules counted edges only.

26.3 Timing, power and density
------------------------------

The figures of release 2.2 against release 2.1 are listed in the following
table. Sign-off's figures leave the fill out; the own figures take the fill
as capacitance to ground (``make eco4-checks``, against ``make eco3-checks``
of run 047).

=====================================  ===========  ===========
Figure                                 Release 2.1  Release 2.2
=====================================  ===========  ===========
Sign-off setup, slow                   +0.244 ns    +0.325 ns
Sign-off hold, fast                    +0.062 ns    +0.071 ns
Sign-off ``power_mw``, access power    23.212 mW    22.966 mW
included
Static drop                            0.112%       0.087%
Synthesized cells                      20,302       20,347
Own setup, slow / fast                 +0.235 /     +0.296 /
                                       +1.499 ns    +1.558 ns
Own hold, slow / fast                  +0.218 /     +0.251 /
                                       +0.065 ns    +0.071 ns
Bypass loop, slow                      +0.524 ns    +0.409 ns
Setup at 1.1 / 1.2 times the           +0.209 /     +0.159 /
capacitance                            -0.010 ns    -0.091 ns
Compute reset recovery, slow           +3.418 ns    +3.689 ns
Compute reset removal, fast            +0.615 ns    +0.571 ns
Skew, slow (own)                       0.296 ns     0.276 ns
Port-register spread, slow (own)       0.120 ns     0.119 ns
Mean ``clk`` arrival, slow (own)       1.785 ns     1.564 ns
Own power estimate                     22.433 mW    22.189 mW
Idle (own)                             3.607 mW     3.501 mW
Metal2 density                         35.38%       35.71%
=====================================  ===========  ===========

``make eco4-compare-arcs`` finds 199, 195 and 194 of 425 arcs worse for the
chip than release 2.1's by more than 0.05 ns at the slow, typical and fast
corners, because the layout and its clock tree are new and the clock
arrives 0.221 ns earlier on the mean. The largest at the slow corner are
listed in the following table (ns).

=============================================  ========  ========
Arc                                            2.1       2.2
=============================================  ========  ========
``test_mode`` setup against ``clk``            3.154     3.765
``ring_out`` clock to output                   2.076     2.678
``scan_out[9]`` clock to output                2.419     2.991
``ring_capture`` hold against ``clk_ring``     -0.187    0.379
``rst_ring_n`` setup against ``clk_ring``      2.422     2.980
``vliw_word[25]`` setup against ``clk``        -0.884    -0.374
=============================================  ========  ========

Every arc stays inside its port budget (the models pass the view check), and
the chip times its ports with the 2.2 models.
