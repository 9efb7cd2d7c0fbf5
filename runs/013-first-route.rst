Runs 013 and 014: first routed layout and whole sign-off
========================================================

1 Runs
------

Run 013 took the speed netlist of run 012 (commit 902def4) through scan
stitching, clock trees, routing and fill to a GDS in the frozen outline
(``make gds``), and ran the whole sign-off on it. Run 014 ran the sign-off
again on the same layout after the scan ports got a port budget in func
(commit 390e052), with ``--record``. The layout flow runs in mode merged,
which times func with ``scan_en`` and ``test_mode`` left free.

2 Scan chains
-------------

Every flop is a scan flop, and the chains are stitched by location after
global placement (``flow/scan_chains.tcl``). The chains on ``clk`` take
equal bands of the core from south to north, and each band is ordered in
four lanes, east-going and west-going in turn, so that a chain starts and
ends near its ports on the west edge. The lengths are listed in the
following table.

=======  ============  ======  =====================================
Chain    Clock         Flops   Ports
=======  ============  ======  =====================================
0 to 7   ``clk``       577     ``scan_in[0..7]``, ``scan_out[0..7]``
8        ``clk``       575     ``scan_in[8]``, ``scan_out[8]``
9        ``clk_ring``  183     ``scan_in[9]``, ``scan_out[9]``
=======  ============  ======  =====================================

A flop behind a clock gate belongs to the gate's clock, so no chain changes
clock and none needs a lockup latch. Hold on the shift paths is repaired in
mode merged like any other path. The first stages of the six synchronizers
lie at least eight places from either end of their chain.
``build/flow/scan_chains.txt`` lists each chain from ``scan_in`` to
``scan_out``, one flop a line (chain, position, instance, clock). The scan
shift simulation of the final netlist (``make scan-sim``) passed on all ten
chains.

3 Clock trees and SRAM hold
---------------------------

The trees keep to eight sinks a cluster and 60 um a cluster. The SRAM clock
pins are taken off the tree while it is built and are then hung on the
buffer output nearest each SRAM whose latency lies closest to 0.6 ns before
the registers' mean. The tree figures at the slow corner are listed in the
following table.

=============  =====  =======  =================  ===========
Clock          Sinks  Buffers  Latency            Skew
=============  =====  =======  =================  ===========
``clk``        5191   1773     1.447 to 1.546 ns  99 ps
``clk_ring``   183    99       1.261 to 1.298 ns  37 ps
=============  =====  =======  =================  ===========

The SRAM clocks arrive 0.24 to 0.56 ns before the ``clk`` registers (mean
1.501 ns), as listed in the following table with the worst hold slack at the
SRAM inputs. The slacks after the tree include the extra 0.1 ns of hold
uncertainty that the flow puts on the SRAM clock pins. The routed slacks are
from the extracted final layout (``make timing-report``), without that
margin.

===================  ======  =========  =========  ==========  ==========
SRAM                 Offset  Tree slow  Tree fast  Route slow  Route fast
===================  ======  =========  =========  ==========  ==========
``u_ibuf0.u_macro``  0.362   0.511      0.061      0.675       0.196
``u_ibuf1.u_macro``  0.559   0.362      0.041      0.433       0.130
``u_obuf0.u_macro``  0.499   0.241      0.029      0.465       0.158
``u_obuf1.u_macro``  0.238   0.347      0.085      0.552       0.224
``u_spad0.u_macro``  0.465   0.508      0.115      0.569       0.160
``u_spad1.u_macro``  0.465   0.491      0.106      0.578       0.155
===================  ======  =========  =========  ==========  ==========

Hold repair added 316 cells in all, 112 of them delay cells, and 115 SRAM
input nets pass through one. That is well within the two delay cells a pin
that the plan allowed for.

4 Stages
--------

The slack of each stage in mode merged is listed in the following table
(ns, setup at the slow corner and hold at the fast corner). Up to detailed
placement the clocks are ideal.

===================  =========  ========  =========  ================
Stage                Setup WNS  Hold WNS  Overflow   Area with SRAMs
===================  =========  ========  =========  ================
global placement     0.304      -0.176    0.0999
scan chains          0.284      -0.173
detailed placement   0.822      -0.170               798,858 um2
clock tree           0.318      0.029                831,005 um2
global route         0.444      0.054     0
===================  =========  ========  =========  ================

Global routing ended with no overflow (one gcell edge over its adjusted
capacity by one track, with free tracks left). The router ended with no
violation and no antenna fault after eight jumpers:

.. code-block:: text

   [INFO ANT-9401] Inserted 8 jumpers over 14 nets, which are routed again, and 0 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.

5 Sign-off
----------

Run 013 failed one check. The scan ports had no port budget in func:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 262 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 6 more: no [[timing.port]] gives input_ns

The configuration now gives ``scan_*`` half a period of ``clk`` in func,
which the constraints already held. Run 014 passed every check (SIGNOFF PASS,
29 passed, record written). Its main figures are listed in the following
table.

==============================  ===========================
Figure                          Run 014
==============================  ===========================
Setup WNS, func slow            0.702 ns (TNS 0)
Hold WNS, func fast             0.039 ns
Setup WNS, shift slow           17.087 ns
Clock latency, skew, slew       1.480 ns, 153 ps, 57 ps
Port register skew              52 ps
Placed cells (without buffers)  25,561 (18,713)
Cell area, utilization          536,395 um2, 67.5%
Router and DRC markers          0, 0
Power, static drop              17.4 mW, 0.77 mV (0.06%)
==============================  ===========================

The worst setup path runs from ``u_datapath.u_alu1.operand_b_q[3]`` through
the ALU into an entry of ``u_rf_mul1_b``. The worst hold path is the input
``sin_data[20]`` into ``u_inbound.beat_data_q[20]``. The bypass loop report
on the extracted layout (``make loop-report``) gives 1.259 ns at the slow
corner and 4.943 ns at the fast corner, both at
``u_datapath.u_mul1.operand_b_q``.

6 Not checked
-------------

The own loop and timing reports extract with the kit's nominal rules and
scale the capacitance by 1.12 and 0.88 for the slow and fast corners, as
sign-off does. They read 0.07 ns less setup slack than sign-off (0.635
against 0.702 ns) and 0.01 ns more hold slack. The kit's extra DRC rules
and the density rules were not run, since the design has over 10,000 cells.
