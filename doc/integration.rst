=============================================
Thistledown-ALC cluster: integration notes
=============================================

1 Macro
=======

``alc_cluster`` is a flat hard macro on IHP SG13G2 with six 256 x 32 SRAMs,
clocked by ``clk`` (7.5 ns) and ``clk_ring`` (40 ns). The settings ring runs
through four clusters by their ``ring_in`` and ``ring_out`` ports. The layout
was built from commit a6bb13f and passed the whole sign-off in run
``full3`` (``runs/015-views-and-reset-gates.rst``). Every figure below comes
from that run unless it names another.

The main figures of the macro are listed in the following table.

=============================  ==============================
Figure                         Value
=============================  ==============================
Die                            1295.52 x 1005.48 um
Placed cells                   25,403 (529,705 um2)
Flops                          5,374, each a scan flop
Setup slack, func, slow        0.748 ns
Hold slack, fast               0.063 ns
Signal layers                  Metal1 to Metal5
Supply pins                    TopMetal1
=============================  ==============================

2 Views
=======

``make views`` builds the hand-off views of the routed layout into
``build/views/``. The abstract and the three timing models are also committed
in ``views/``, and sign-off fails when a rebuilt copy differs from the
committed one. ``make views-update`` copies new ones in after a layout change.
``make check-views`` compares the timing models with the extracted layout
(section 10).

The views are listed in the following table, with their sizes in the build
of run 017.

======================================  ========  ===============================================
File                                    Size      Contents
======================================  ========  ===============================================
``alc_cluster.gds``                     34.4 MB   signed-off layout, SRAM cells merged in
``alc_cluster.lef``                     100 kB    abstract, pins, obstructions, supply pins
``alc_cluster.v``                       3.8 MB    final netlist, no supply pins, no fill cells
``alc_cluster.sdc``                     4.6 kB    clocks and port budgets of func and shift
``alc_cluster_slow_1p08V_125C.lib``     533 kB    timing model, slow corner
``alc_cluster_typ_1p20V_25C.lib``       533 kB    timing model, typical corner
``alc_cluster_fast_1p32V_m40C.lib``     532 kB    timing model, fast corner
``alc_cluster_<corner>.spef``           42 MB     extracted parasitics, one file a corner
``alc_cluster_scan_chains.txt``         335 kB    scan chain order
======================================  ========  ===============================================

The SRAM macro ``RM_IHPSG13_1P_256x32_c2_bm_bist`` is instantiated inside the
netlist, so a chip-level LVS or simulation also needs its views from the PDK.

3 Outline and pins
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

4 Supply
========

4.1 Pins and grid
-----------------

The supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 stripes of the
block grid. Each rail reaches every stripe that crosses it through a stacked
via. The stripes are listed in the following table.

=======  =======  =====  ==========  =============  ==================
Net      Stripes  Width  Pitch       First x        y
=======  =======  =====  ==========  =============  ==================
VDD      12       4 um   100 um      87.88 um       14.9 to 990.58 um
VSS      13       4 um   100 um      37.88 um       14.9 to 990.99 um
=======  =======  =====  ==========  =============  ==================

VDD and VSS stripes alternate every 50 um. The cell rows are fed by 0.44 um
Metal1 rails. Over each SRAM, horizontal Metal5 stripes of 1.6 um at a pitch
of 22.68 um cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
and are joined to the TopMetal1 stripes above. There are no Metal5 stripes
over the rows. TopMetal2 holds nothing of the block.

The chip grid joins the block from TopMetal2, with TopVia2 cuts onto the
TopMetal1 stripes. Its TopMetal2 straps may cross the block at any pitch.

4.2 IR-drop share
-----------------

The chip budget for static drop is 3% of the 1.2 V supply per rail, or 36 mV,
and the block's own drop counts within it. Sign-off measured the drop inside
the block with the supply held ideal at every TopMetal1 stripe. The results
are listed in the following table.

==========================================  ==========  ==========
Analysis                                    VDD         VSS
==========================================  ==========  ==========
Sign-off ``full3``, workload activity       0.815 mV    0.594 mV
``make ir-drop`` of run 015, activity 0.2   1.58 mV     1.81 mV
==========================================  ==========  ==========

The sign-off drop is 0.068% on VDD. The chip grid and the package may
therefore drop 36 - 0.815 = 35.2 mV (2.93%) up to the stripes of every
cluster. The grid analysis at an activity of 0.2 toggles every net in a fifth
of the cycles, about twice the workload, and gives up to 0.15%, which still
leaves 2.85% to the chip.

5 Routing layers and keep-outs
==============================

The block uses Metal1 to Metal5 for its signals and clocks, and TopMetal1 for
the supply stripes alone. The abstract blocks Metal1 to Metal5 over the whole
die, so the chip must not route on them over the block. At each signal pin the
obstruction leaves a notch on the pin's own layer, as deep as the pin and
0.6 um wider on either side, so that a chip wire can reach the pin from
outside the die. The 0.6 um is the spacing that the PDK asks from a wide
shape, which the router applies to an obstruction of this size.

The abstract has no obstruction on TopMetal1. Chip wires may cross the block
on TopMetal1 between the supply stripes, in the 46 um gaps, and on TopMetal2
anywhere. The block has no keep-out of its own beyond its die.

6 Clocks
========

Both clocks enter on the west edge and are buffered inside the block by their
own trees. ``clk`` runs at 7.5 ns in func mode and ``clk_ring`` at 40 ns, and
both run at 40 ns in shift mode. The six SRAM clocks are taken from the
``clk`` tree ahead of the registers, by 0.43 to 0.61 ns in run 015, to cover
the hold of their inputs.

The mean clock arrival at the registers in each corner is listed in the
following table. Sign-off drove each clock pin with an sg13g2_buf_4, while
the timing models count from the pin itself (run 017), so that the chip's
own clock driver comes on top of them.

==============  ==========================  ===========  ===========  ===========
Clock           Counted from                Slow         Typical      Fast
==============  ==========================  ===========  ===========  ===========
``clk``         sg13g2_buf_4, ``full3``     1.455 ns     0.927 ns     0.626 ns
``clk``         clock pin, models           1.402 ns     0.897 ns     0.609 ns
``clk_ring``    sg13g2_buf_4, ``full3``     1.139 ns     0.726 ns     0.483 ns
``clk_ring``    clock pin, models           1.006 ns     0.660 ns     0.448 ns
==============  ==========================  ===========  ===========  ===========

The driver adds more on ``clk_ring`` because that pin drives a net of
0.096 pF to the root of its tree, against 0.023 pF on ``clk``.

The port budgets of ``alc_cluster.sdc`` count from this mean arrival and not
from the clock pin. In the chip, that is the arrival at the clock pin plus the
models' figure above. An input budget of 3.0 ns, for example, means that the
input must be valid 3.0 ns after the clock reaches the block's registers, so
the block keeps the rest of the period. The budgets of func mode are listed in
the following table. Each minimum delay is 0.

==============================================  ============  =========  ======
Ports                                           Clock         Budget     Edge
==============================================  ============  =========  ======
``vliw_valid``, ``vliw_word``, ``vliw_stall``   ``clk``       3.75 ns    west
``sin_*``, ``sout_*``                           ``clk``       3.0 ns     south
``scan_in[0..8]``, ``scan_out[0..8]``           ``clk``       3.75 ns    west
``ring_*``, ``scan_in[9]``, ``scan_out[9]``     ``clk_ring``  18.0 ns    west
==============================================  ============  =========  ======

In shift mode the scan ports of ``clk`` get half its period (20 ns). The resets have no budget because they are asynchronous,
and ``scan_en`` and ``test_mode`` have none because each mode holds them
constant. The clock uncertainty is 0.225 ns for setup and 0.05 ns for hold on
both clocks. Within the block, ``clk`` registers spread by 0.363 ns and the
port registers of ``clk`` by up to 0.282 ns from the mean, against a limit of
0.5 ns.

7 Ring chain
============

The four clusters form one serial ring. ``ring_out`` of each cluster drives
``ring_in`` of the next, and ``ring_shift``, ``ring_capture``,
``ring_update``, ``clk_ring`` and ``rst_ring_n`` are common to all four.
``ring_out`` comes straight from a flop and ``ring_in`` goes straight into
one, so each link between clusters is a register-to-register path on
``clk_ring`` that only the chip can time.

Hold on a link is the critical check, because the links are short and the
clock of the receiving cluster may arrive late. The models of run 017 give the
following arcs, at 23.4 fF on ``ring_out`` and before the chip's own derate.

=========  ========================  ================  ==================
Corner     ``ring_out`` early delay  ``ring_in`` hold  Skew a link allows
=========  ========================  ================  ==================
Slow       1.808 ns                  0.359 ns          1.40 ns
Typical    1.157 ns                  0.274 ns          0.83 ns
Fast       0.773 ns                  0.210 ns          0.51 ns
=========  ========================  ================  ==================

The allowed skew is the early delay less the hold and the 0.05 ns of hold
uncertainty. The ``clk_ring`` pin of a receiving cluster may therefore lag the
sending cluster's by at most 0.51 ns at the fast corner, less what the chip's
own early derate takes from the early delay. Setup on a link is not critical
at 40 ns.

8 Resets
========

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the block, in the domain that they reset. They have no
input budget. Every path from a reset pin is bounded by one period of its
clock, and its hold is not checked. The resets are listed in the following
table.

===============  ============  =============================================
Pin              Domain        Release
===============  ============  =============================================
``rst_n``        ``clk``       ports open at the 7th ``clk`` edge after
                               ``rst_n`` rises
``rst_ring_n``   ``clk_ring``  the ring acts from the 3rd ``clk_ring`` edge
                               after ``rst_ring_n`` rises
===============  ============  =============================================

Every clock gate is held open while its domain is in reset. The clock power
is therefore at its highest during reset, and the sign-off workload, which
holds ``rst_n`` low for 16% of its time, draws 23.2 mW against 17.4 mW in run
``full2`` before that change. In shift mode ``test_mode`` bypasses both
synchronizers, so that the reset pins reach the flops directly.

9 Scan
======

Every flop is a scan flop on one of ten chains, stitched by placement. No
chain changes clock, so no chain needs a lockup latch. The chains are listed
in the following table.

==========  ============  ======  =========================================
Chain       Clock         Flops   Ports
==========  ============  ======  =========================================
0 to 7      ``clk``       577     ``scan_in[0..7]``, ``scan_out[0..7]``
8           ``clk``       575     ``scan_in[8]``, ``scan_out[8]``
9           ``clk_ring``  183     ``scan_in[9]``, ``scan_out[9]``
==========  ============  ======  =========================================

``alc_cluster_scan_chains.txt`` lists every chain from ``scan_in`` to
``scan_out``, one flop a line (chain, position, instance, clock). Shift mode
sets ``scan_en`` and ``test_mode`` to 1 and runs both clocks at 40 ns. In
func mode both are 0. ``scan_en`` also holds every clock gate open.

10 Timing models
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

The delay arcs of the models carry no on-chip variation, so the chip's
derate applies to them as to any cell. The setup and hold arcs already
carry the block's own derate (0.95 early, 1.05 late). Each clock-to-output
arc is given twice, with the early tables in the group that has an
``sdf_cond`` and the late ones in the other.

``make check-views`` times a register-to-port and a port-to-register arc of
each clock on the extracted layout at each corner, at an input slew of 0 and a
load of 23.4 fF, and compares them with the models. An arc passes when the two
agree within 2 ps or 1%, whichever is larger. The results of run 017 are
listed in the following table (ns, model against layout).

============================  ===============  ===============  ===============
Arc                           Slow             Typical          Fast
============================  ===============  ===============  ===============
``clk`` to ``sout_data[0]``   1.989 / 1.996    1.260 / 1.264    0.847 / 0.849
``sin_data[0]`` setup         -0.639 / -0.639  -0.432 / -0.432  -0.314 / -0.314
``sin_data[0]`` hold          0.922 / 0.922    0.606 / 0.606    0.429 / 0.429
``clk_ring`` to ``ring_out``  1.844 / 1.852    1.178 / 1.182    0.786 / 0.788
``ring_in`` setup             -0.095 / -0.095  -0.113 / -0.113  -0.108 / -0.108
``ring_in`` hold              0.359 / 0.359    0.274 / 0.274    0.210 / 0.210
============================  ===============  ===============  ===============

The clock-to-output arcs of the models are 2 to 7 ps faster than the layout,
which the chip's setup margin must cover. The fast model fails the check
against the slow layout, as it must.

11 Not checked
==============

The following points were not checked and are left to the chip.

* The density rules were not run, and the block holds no metal fill. The
  PDK's extra DRC rules ran on the final GDS in runs 017 and 019 and found no
  marker, and every whole sign-off run now includes them.
* No chip route was tried against the abstract, so the pin notches are not
  proven in a chip router.
* The antenna figures of the abstract's pins come from the layout tool and
  were not compared with the PDK's antenna deck.
* The models were checked on four ports only, and not on ``scan_en``,
  ``test_mode`` or the resets.
* The drop was taken with ideal supplies at the TopMetal1 stripes. The chip
  grid, the bumps and the package are not part of it.
* ``alc_cluster.sdc`` was read back on the block's own netlist in both
  modes, but not by a chip flow.
