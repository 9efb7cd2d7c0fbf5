Run 029: power recovery and sign-off of the low-power level
=============================================================

1 Power of release 1.2
----------------------

The sign-off power report of release 1.2 (``power/instances.tsv`` and the
pin activity of the run ``workload``, window 3,832 to 20,345 ns, typical
corner) was split by ``scripts/power_table.py`` on the 1.2 netlist. The groups
are listed in the following table. A register is clocked every cycle when
its clock pin toggles in at least 97% of the cycles, and loads new data when
its output changes in more than 5% of them.

==================================================  ======  ========
Group                                               Cells   mW
==================================================  ======  ========
Clock tree buffers, levels 1 to 7                   967     4.339
Clock gates                                         227     0.576
Registers clocked every cycle, loading new data     61      0.486
Registers clocked every cycle, holding              295     1.675
Registers behind a clock gate                       5,018   10.848
Repair and hold buffers                             6,580   2.416
Logic                                               10,766  2.352
SRAMs                                               6       0.131
Total                                                       22.824
==================================================  ======  ========

The leaf level of the ``clk`` tree (693 buffers) takes 1.97 mW, and the five
levels above it 2.35 mW. The registers that explain most of the power are
listed in the following table, with their clock and output transitions per
cycle.

==========================================  =====  =======  ======  =====  =====
Register                                    Bits   mW       uW/bit  Clock  Data
==========================================  =====  =======  ======  =====  =====
``u_mul0.m1_row_q``, ``u_mul1.m1_row_q``    272    2.472    9.1     0.96   0.48
ALU file entries (``u_rf_alu*``)            1,280  3.082    2.4     0.05   0.01
``u_issue.port_word_q``                     112    0.799    7.1     1.00   0.17
``u_issue.issue_word_q``                    112    0.792    7.1     0.96   0.17
Queue entries ``u_issue.g_entry.word_q``    448    0.446    1.0     0.01   0.00
Multiplier ``a`` file entries               640    0.412    0.6     0.01   0.00
Frame lengths, thresholds, counters,        195    1.086    5.6     1.00   0.00
addresses, pointers, divider count and
quotient (clocked every cycle)
==========================================  =====  =======  ======  =====  =====

The ALU file entries are clocked in 5% of the cycles and still take 2.4 uW a
bit, because their data pins hang on the write-data bus of their file, which
takes 30 writes in every 8 cycles of the kernel: 0.39 transitions a cycle on
each entry's data pin. That is the cause of lever L1 (``doc/plan.rst``
section 15.3). Repair buffers are mostly ``rebuffer`` cells on the ALU,
multiplier and register-file nets (4,540 cells, 1.81 mW).

2 Levers and the first layout
-----------------------------

The plan was reviewed with the requirements before the RTL change was
committed (``doc/design_review.rst`` section 6, DR-23 to DR-30). The first
RTL (``lp/rtl.patch``) was drafted while the review ran, and the plan was
corrected from its findings before it was committed. The layout flow and the
settings of release 1.2 were kept (``make lp-gds``, eight threads, 40 s from
synthesis to GDS).

The first layout (trial 1, commit 5c5f9ce, leaf span 250 um as in 1.2) took
19.573 mW at sign-off (``signoff run signoff/alc_cluster_lp.toml``, every
check but ``rebuilt`` and ``record`` passed) with setup +0.887 ns and hold
+0.067 ns. Its registers fell from 13.01 to 9.12 mW, but its clock trees
rose from 4.34 to 4.76 mW: the tree of ``clk`` came out seven to nine
buffers deep (five to seven in 1.2), with one extra buffer in series below
the root and a latency 0.17 ns longer. Its abstract failed
(``abstract_lef.py``: the notch of ``sin_data[19]`` on Metal2 uncovers net
``sin_data[20]``), since the router brought the Metal4 pin's neighbour down to
Metal2 0.48 um beside the Metal2 pin, inside the 0.6 um clearance that the
abstract opens along each pin.

3 Clock trees at four spans
---------------------------

The RTL of trial 1 was built again with leaf spans of 150, 200 and 300 um
(the settings of commit 5c5f9ce with the span set on top, as
``flow/trials/lp_span150.tcl`` and ``lp_span300.tcl`` now do on the closing
settings) and judged with ``signoff run ... --only clocks,slack,power``. The
figures are listed in the following table; the spread is that of the
register arrivals of ``clk`` at the slow corner (``make clock-trace``).

==============================  ========  ========  ========  ========
Figure                          150 um    200 um    250 um    300 um
==============================  ========  ========  ========  ========
Buffers, ``clk`` and            913, 53   884, 48   874, 45   866, 50
``clk_ring``
Depth of the ``clk`` tree       7 to 9    6 to 7    7 to 9    5 to 7
Latency ``clk``, mean, slow     1.619     1.328     1.500     1.393
Spread of the register          0.166     0.171     0.200     0.141
arrivals, slow
Port registers, furthest from   0.068     0.035     0.065     0.047
the mean, slow
Clock slew, typ                 64.5 ps   64.3 ps   65.3 ps   64.5 ps
Setup slack, slow               +1.102    +0.919    +0.887    +0.948
Hold slack, fast                +0.045    +0.080    +0.067    +0.054
Power, sign-off                 18.988    18.877    19.573    19.099
Power, own estimate             19.084    18.970    19.665    19.194
==============================  ========  ========  ========  ========

The span of 200 um gives the least power, the best hold and the closest port
registers, and its arrivals spread by 0.171 ns, against 0.166 and 0.200 ns at
150 and 250 um: a move of at most 0.029 ns, below the 0.05 ns of the plan.
Every span meets 150 ps of slew and 0.1 ns for the port registers. The spans
of 150 and 250 um build the deeper tree of trial 1, which costs about 0.6 mW
of clock power. ``flow/lp.tcl`` takes 200 um.

4 Pin guards
------------

The notch fault of trial 1 came back at 150 and 200 um (``sin_data[25]``
beside ``sin_data[24]``, and ``sin_data[19]`` beside ``sin_data[20]``), not
at 300 um nor in release 1.2. The global-route stage now puts a routing
obstruction beside each signal pin on its own layer, from one spacing to
0.6 um off the pin and as deep as the pin, when ``route_pin_guard`` is set
(``flow/lp.tcl``: 0.6 um; 0 elsewhere, so the released levels are unchanged).
The final stage removes them before the database and DEF are written. A first
version that let the guards touch the pins left 426 short markers between pin
and guard in the router's report; with the gap of one spacing the router
reports none, 426 guards are placed and removed, and the abstract has its 213
notches with no fault. Clock trees are built before the guards, so the layout
at 200 um keeps the tree of section 3.

5 Closing layout
----------------

The closing layout is built with ``flow/lp.tcl`` (span 200 um, pin guards,
``fp_utilization`` 0.664 for the floorplan check) by ``make lp-gds`` and
signed off at commit 569a671 with ``signoff run signoff/alc_cluster_lp.toml --record -j 6``:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed, 894 s
           note: survivor 99 (control): alc_regfile.sv:39: u_datapath.u_rf_mul0_b.write_enable stuck at 1 ...
           note: survivor 110 (control): alc_regfile.sv:39: u_datapath.u_rf_mul1_b.write_enable stuck at 1 ...
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alc_cluster_lp: 30 passed; not applicable: frozen, levels, faults, record

The power of the closing layout is split in the following table beside that
of release 1.2.

==================================================  ======  ========  ======  ========
Group                                               1.2               1.3
--------------------------------------------------  ----------------  ----------------
                                                    Cells   mW        Cells   mW
==================================================  ======  ========  ======  ========
Clock tree buffers                                  967     4.339     932     4.065
Clock gates                                         227     0.576     244     0.611
Registers clocked every cycle, loading              61      0.486     52      0.424
Registers clocked every cycle, holding              295     1.675     109     0.636
Registers behind a clock gate                       5,018   10.848    5,213   8.033
Repair and hold buffers                             6,580   2.416     7,139   2.562
Logic                                               10,766  2.352     12,149  2.416
SRAMs                                               6       0.131     6       0.130
Total                                                       22.824            18.878
==================================================  ======  ========  ======  ========

The registers of each lever, before and after, are listed in the following
table with the estimate of the plan.

=====  ==================================  =======  =======  ========  ============
Lever  Registers                           1.2 mW   1.3 mW   Saving    Estimate
=====  ==================================  =======  =======  ========  ============
L1     1,280 ALU file entries              3.082    0.677    -2.405    -1.4 to -2.2
L2     448 queue entry bits                0.446    0.032    -0.414    -0.35
L3     195 bits behind 17 new gates        1.086    0.054    -1.033    -0.93
L4     clock trees and gates               4.915    4.676    -0.239    measured
=====  ==================================  =======  =======  ========  ============

The AND gates of L1 add 0.07 mW of logic in the four ALU file units (0.255
against 0.183 mW) and change nothing in their repair buffers (0.532 against
0.551 mW); the extra clock gates take 0.035 mW. Repair and hold buffers rise
by 0.15 mW and logic elsewhere by none of note. The net saving is 3.946 mW
(17.3%), and the power goal of 20.0 mW is met with 1.12 mW to spare.

6 Timing, area and routing
--------------------------

The timing of the closing layout against release 1.2 is listed in the
following table (sign-off and the project's reports, extracted parasitics).

==============================  ======================  ======================
Figure                          Release 1.2             Release 1.3
==============================  ======================  ======================
Setup slack, slow               +1.227 ns               +0.913 ns
Hold slack, fast                +0.089 ns               +0.080 ns
Bypass loop, slow / fast        +1.442 / +4.985 ns      +1.534 / +5.075 ns
Hold by class, fast: input      0.140 / 0.156 / 0.090   0.109 / 0.126 / 0.109
ports / SRAM inputs / register  / 0.087 / 0.144 ns      / 0.081 / 0.093 ns
to register / scan shift /
output ports
Fill margin, setup slow at      +1.167 / +0.960 /       +0.833 / +0.633 /
x1.0 / x1.1 / x1.2                +0.760 ns               +0.396 ns
Fill margin, hold fast at       +0.087 / +0.084 /       +0.081 / +0.078 /
x1.0 / x1.1 / x1.2                +0.079 ns               +0.076 ns
==============================  ======================  ======================

The worst setup path is of the same kind as in 1.2, from an ALU operand
register through the crossbar to the write data of ``u_obuf1`` (``A_DIN[14]``).
It loses 0.31 ns because the SRAM clocks now arrive 0.61 ns ahead of the mean
register arrival (0.48 to 0.51 ns in 1.2), which the input paths pay, and
because its launching register sits on a leaf 0.11 ns after the mean. The
repair margins of release 1.2 are unchanged (``flow/settings.tcl``), and no
cell was downsized for power. The ALU file write paths, which carry the AND
gate of L1, have +0.990 ns (about +1.44 ns in 1.2); the gated entry clocks
arrive about 0.2 ns ahead of the operand registers that launch those paths.
Every hold class stays above 0.08 ns, and the output ports, at 0.093 ns, are
the class that lost most (0.144 ns in 1.2).

A trial with the SRAM clocks aimed at 0.50 ns ahead of the mean instead of
0.60 ns (``flow/trials/lp_offset50.tcl``, ``--only slack,power``) moved the
worst path to the ALU file writes and gained only 0.027 ns (setup +0.940 ns,
hold +0.076 ns, 18.848 mW). The setup slack of release 1.2 therefore cannot
come back by the SRAM offset alone: the write paths of the ALU files, which
carry the AND gate of L1, limit it near +0.94 to +0.99 ns. The closing layout
keeps the offset of release 1.2's settings.

The cells and wires of both layouts are listed in the following table
(``scripts/cell_classes.py`` and ``scripts/route_stats.py`` on the final DEF).

==================================  ======================  ======================
Figure                              Release 1.2             Release 1.3
==================================  ======================  ======================
Synthesized cells (sign-off size)   18,494                  20,191
Synthesized logic                   17,602, 462,647 um2     19,794, 479,426 um2
Clock-tree buffers                  967, 17,667 um2         932, 16,651 um2
Hold buffers                        260, 3,166 um2          271, 3,275 um2
Repair buffers and resizes          4,875, 36,684 um2       4,630, 32,877 um2
All cells but fill                  23,914, 522,261 um2     25,838, 534,310 um2
Utilization at floorplan / routed   65.2% / 77.2%           66.4% / 78.3%
Wire, all                           1,427,309 um            1,414,119 um
Vias, all                           204,359                 210,411
Gcell edges over adjusted capacity  22                      19
==================================  ======================  ======================

The use of each floorplan region after routing (``make lp-regions`` and
``make dense-regions``, ``scripts/region_use.py``) is listed in the following
table.

====================  ========  ========
Region                1.2       1.3
====================  ========  ========
South pocket          70.5%     69.9%
Inbound channel       75.1%     75.6%
Outbound channel      85.8%     89.2%
Central band          72.5%     74.0%
Scratchpad channel    62.2%     86.8%
North-west corner     72.8%     72.1%
North-east corner     68.3%     71.0%
All regions           71.8%     73.4%
====================  ========  ========

The central band, which holds the ALU files, took 5,569 um2 more (1.5
points, against the 3.2 points of DR-27), and most of the rest of the
12,049 um2 went to the scratchpad channel (4,072 um2) and the north-east
corner (2,947 um2). The outbound and scratchpad channels are the fullest
regions at 89.2% and 86.8%; both routed without a marker, and the global
route left 19 gcell edges over their adjusted capacity (22 in 1.2), every
one with free tracks (``doc/images/alc_cluster_lp_congestion.png``).

7 Equivalence and lockstep
--------------------------

The final netlist is proved equal to the new RTL (``make lp-checks``,
``equiv-final``: EQUIVALENT in mode replace). The new RTL was compared with
the 1.1 RTL by the equivalence checker on a netlist of the new RTL against the
reference of the 1.1 RTL (the job of ``equiv-final`` with the 1.1 reference),
in mode replace, then with ``clock_gates: as_enables``, then also in mode
settled. All three ended NOT-EQUIVALENT, with 96
registers of the reference left without a partner and 1,859 data points
differing: the per-bank addresses, last indices and pointers now stand in
their bank's generate block under other names, and the data inputs of the
1,280 ALU file entries and 448 queue bits differ as functions in every cycle
in which their gate is closed, which the checker compares although those
registers do not load then. No register's content differs, as the lockstep
run shows.

``make lp-lockstep`` runs both RTL releases side by side
(``tb/alc_lockstep_tb.sv``) on random words, stream beats and ring traffic
with four seeds of 250,000 cycles, and compares 333 registers (5,374 bits), the
six output ports and the pins of the six SRAMs in every cycle, and every SRAM
word at the end: no difference in 1,000,000 cycles. ``make
lp-lockstep-selftest`` fails on two broken copies (the pass term taken off an
inbound address gate, and an inverted data hold) and names the first register
that differs in each. The lockstep is a simulation, not a proof: it holds
``scan_en`` and ``test_mode`` low and counts no glitch.

8 Idle power and energy
-----------------------

The idle power comes from ``make lp-power-idle`` and ``make
dense-power-idle``: the project's own testbench (``tb/alc_idle_tb.sv``)
runs the final netlist with both clocks, releases the resets as the locked
bench does, and sends no VLIW word and no stream beat; power is analysed at
the typical corner with the routed parasitics over 2,000 cycles from 200
cycles after the reset. The energy per FIR output is the sign-off power times
the 8 cycles of 7.5 ns that each output takes.

=====================================  ============  ============
Figure                                 Release 1.2   Release 1.3
=====================================  ============  ============
Sustained workload, sign-off           22.824 mW     18.878 mW
Sustained workload, own estimate       22.921 mW     18.970 mW
Idle, own estimate                     4.737 mW      3.371 mW
Energy per FIR output                  1.369 nJ      1.133 nJ
=====================================  ============  ============

Idle, the registers draw 0.93 mW (2.05 mW in 1.2), since the 195 bits of L3
no longer take every edge, and the clock network 2.44 mW (2.69 mW).

9 Release 1.2 against release 1.3
---------------------------------

The two signed-off macros are compared in the following table (sign-off of
release 1.2 in run 027, of release 1.3 in section 5; cells from
``scripts/cell_classes.py``, registers by clock class from
``scripts/power_table.py``).

====================================  ======================  ======================
Figure                                Release 1.2             Release 1.3
====================================  ======================  ======================
Power, sustained workload             22.824 mW               18.878 mW
Power, idle after reset               4.737 mW                3.371 mW
Energy per FIR output                 1.369 nJ                1.133 nJ
Registers behind a clock gate         5,018 bits              5,213 bits
Registers clocked every cycle         356 bits                161 bits
Clock gates                           227                     244
Clock-tree buffers                    967                     932
Repair buffers and resizes            4,875                   4,630
Hold buffers                          260                     271
All cells but fill                    23,914, 522,261 um2     25,838, 534,310 um2
Setup slack, slow / fast              +1.227 / +2.839 ns      +0.913 / +2.834 ns
Hold slack, slow / fast               +0.286 / +0.089 ns      +0.314 / +0.080 ns
Bypass loop, slow / fast              +1.442 / +4.985 ns      +1.534 / +5.075 ns
Spread of the register arrivals       0.212 ns                0.171 ns
Port registers from the mean          0.084 ns                0.035 ns
Static drop, VDD                      0.094% (1.12 mV)        0.118% (1.42 mV)
====================================  ======================  ======================

The power of each unit without its clock network is listed in the following
table for the units above 0.3 mW in either release (registers, the logic and
the repair buffers that feed them).

==============================  ========  ========  ========
Unit                            1.2 mW    1.3 mW    Change
==============================  ========  ========  ========
``u_datapath.u_mul0``           3.475     3.515     +0.040
``u_datapath.u_mul1``           3.552     3.417     -0.135
``u_issue``                     2.148     1.721     -0.427
``u_datapath.u_alu0``           1.193     1.203     +0.010
``u_datapath.u_alu1``           0.705     0.907     +0.202
``u_datapath.u_rf_alu0_a``      1.138     0.440     -0.698
``u_datapath.u_rf_alu0_b``      0.856     0.418     -0.438
``u_datapath.u_rf_alu1_a``      0.988     0.389     -0.599
``u_datapath.u_rf_alu1_b``      0.911     0.358     -0.553
``u_datapath.u_rf_mul0_a``      0.260     0.360     +0.100
``u_datapath.u_rf_mul1_a``      0.331     0.337     +0.006
``u_outbound``                  0.688     0.317     -0.371
``u_inbound``                   0.558     0.117     -0.441
==============================  ========  ========  ========

The units share their logic and repair buffers by the nearest register in
the fan-out, so a buffer that moved between neighbouring units in the new
layout moves its power too (``u_alu1`` and ``u_rf_mul0_a`` rise for that
reason, with no change of their registers). The static drop is 0.3 mV higher
although the power is lower; sign-off's figure is the worst point of each
rail, which lies in the centre band where the ALU files gained their AND
gates.

10 Not checked
--------------

The RTL of 1.3 is not proved equal to that of 1.1 (section 7). Two mutants of
the control draw survived at sign-off, each ``write_enable`` stuck at 1 in the
write select of one entry of a multiplier ``b`` file
(``build/lp/src/rtl/alc_regfile.sv`` line 39, entries 12 of ``u_rf_mul0_b``
and 19 of ``u_rf_mul1_b``); they are listed in ``tb/pending`` with the reason
that they are equivalent. The spans of 150, 250 and 300 um were built without
the pin guards. The lever reserves (multiplier ``a`` file holds, fewer
partial-product bits) were not needed and not built. Glitch power is not
counted by either estimate.
