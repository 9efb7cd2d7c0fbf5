Run 004: power grid with Metal5 stripes over the rows
=====================================================

1 Run
-----

The first power grid had horizontal Metal5 stripes across the whole core, as
well as the Metal1 rails and the vertical TopMetal1 stripes, with vias from
Metal1 and from Metal5 up to TopMetal1. It was built on the scan-swapped
design of commit 4888028 (depth 16, core 1222.08 x 941.22 um).

2 Failure
---------

The grid generator left the rails between the SRAM pairs unconnected and
stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (14.8800, 305.9600) - (1236.9600, 956.5600) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (14.8800, 782.2400) - (1236.9600, 831.8200) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The rails run parallel to the Metal5 stripes, so they can reach the grid only
through a stacked via up to each TopMetal1 stripe that crosses them. With
Metal5 stripes in the same grid, those stacks are not made through Metal5, and
the rails between the stripes were left without any via.

3 Fix
-----

The core grid holds only the Metal1 rails and the TopMetal1 stripes, joined by
stacked vias at every crossing. The Metal5 stripes belong to a grid of their
own on each SRAM, where they cross the macro's upright Metal4 supply pins and
join TopMetal1 above. ``flow/pdn.tcl`` builds both, and every supply pin of
every instance and both nets pass the connectivity check.

4 Sizes
-------

The budget is 3% of the 1.2 V supply (36 mV) per rail, of which the chip's own
grid needs a share, so the block aims at about 1%. The sizes are listed in the
following table.

=================  ========  ========  ==============================================
Layer              Width um  Pitch um  Reason
=================  ========  ========  ==============================================
Metal1 rails       0.44      3.78      cell rail width, one rail per row edge
Metal5 on SRAMs    1.6       22.68     two VDD stripes in the 38.8 um tall VDD! band
TopMetal1          4.0       100.0     block pins, four crossings of each SRAM
=================  ========  ========  ==============================================

The Metal5 pitch is six rows, so each stripe lies on the row grid, and every
placement of an SRAM puts two VDD stripes over its VDD! band and two or more
over its VDDARRAY! band. The stripes block about 20% of the Metal5 tracks over
the SRAMs and leave the rest to signals.

The rails carry the cells' current to the nearest TopMetal1 stripe of their
net. With the 35 mW of the cells (run 006, typical corner, a fifth of the nets
toggling each cycle) spread over the 0.85 mm2 between the SRAMs, a rail carries
0.13 uA per um of its length. A rail of 0.307 ohm per um, fed every 100 um,
then drops j r P^2 / 8 = 0.05 mV at its middle, and the stacked via at each
crossing (about 8 ohm, 13 uA) adds 0.1 mV. Each SRAM draws about 1.8 mA
through at least ten Metal5 segments of 100 um, which drop under 0.1 mV. The
even spread therefore leaves almost the whole budget, and the drop is set by
local loads.

5 Measured drop
---------------

``make ir-drop`` solved both nets of the placed design of run 006, fed over
the TopMetal1 pins at the typical corner, with 47.6 mW in all (12.7 mW in the
SRAMs). The figures are listed in the following table.

=======  =================  =========
Net      Worst drop         Share
=======  =================  =========
VDD      9.39 mV            0.78%
VSS      8.98 mV            0.75%
=======  =================  =========

The worst points are the clock gates of the issue queue, each of which clocks a
112-bit word. The drop rests on estimated activity, not on the workload's, and
on a placed design without clock tree.
