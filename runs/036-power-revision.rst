Run 036: power revision of the 160 MHz macro
============================================

The revision ``alc_cluster_fast_b`` is the RTL of release 1.4 laid out at
6.25 ns in the dense outline with the pins, grid and floorplan of release
1.4 and the settings of ``flow/fast_b.tcl`` (plan section 18). The figures
below come from the working build at commit 8d05918 unless a row names
another source: sign-off figures from ``signoff run
signoff/alc_cluster_fast_b.toml --record -j 8`` and, for release 1.4, from
``signoff run signoff/alc_cluster_fast.toml --only power`` and ``--only
clocks`` on a rebuild of release 1.4 that equals its views; own figures from
``make fastb-checks`` and ``make fast-checks``.

1 Power of release 1.4 at 6.25 ns
---------------------------------

Sign-off's instance table of release 1.4 (run ``workload``, window 3,856 to
17,617 ns, typical corner) split by ``scripts/power_table.py`` on the 1.4
netlist, beside the revision's sign-off table split the same way:

==================================================  ==============  ==============
Group                                               1.4             1.6 (revision)
==================================================  ==============  ==============
Clock tree buffers                                  982, 5.494 mW   1,121, 4.739 mW
Clock gates                                         244, 0.738 mW   244, 0.729 mW
Registers clocked every cycle, loading new data     52, 0.503 mW    52, 0.518 mW
Registers clocked every cycle, holding              109, 0.770 mW   109, 0.760 mW
Registers behind a clock gate                       5,213, 9.696    5,213, 9.701
Repair and hold buffers                             6,999, 3.317    6,794, 3.103
Logic                                               12,315, 2.846   12,166, 2.971
SRAMs, as the analysis weighs them                  0.156 mW        0.156 mW
Sign-off total before the addition                  23.520 mW       22.677 mW
SRAM access power left out (count less the          +1.058 mW       +1.062 mW added
independent figure)                                                 in sign-off
Total with the count                                24.578 mW       23.739 mW
Limit                                               24.0 mW         24.0 mW
==================================================  ==============  ==============

The units, clock network aside (registers, logic and repair buffers that the
table charges to each unit):

==========================  ========  ========
Unit                        1.4 mW    1.6 mW
==========================  ========  ========
``u_datapath.u_mul0``       4.167     4.236
``u_datapath.u_mul1``       4.170     4.115
``u_issue``                 2.151     2.176
``u_datapath.u_alu0``       1.637     1.520
``u_datapath.u_alu1``       0.860     0.928
ALU files (four)            2.033     2.052
``u_outbound``              0.423     0.388
``u_datapath.u_div``        0.358     0.307
Multiplier ``a`` files      0.627     0.634
Other units                 0.704     0.738
==========================  ========  ========

The multiplier pipelines (``m1_row_q`` 2 x 136 bits, 2.96 mW in 1.4) are
clocked in 96% of the cycles and change in 47 to 49% of their bits'
cycles, and ``u_issue.port_word_q`` loads a word every cycle; they draw
the same in both levels, since the RTL is the same. The saving is in the
clock tree (-0.755 mW) and in the repair buffers (-0.214 mW); the logic
draws 0.125 mW more in the denser placement, whose sizes repair chose for
0.2 ns of margin.

In the routed 1.4 layout (own estimate), the 112 ``sg13g2_buf_16`` and 220
``sg13g2_buf_8`` of the clock tree took 3.81 of its 5.55 mW. In the
revision's tree of 1,121 buffers (4.80 mW own) the 70 ``buf_16`` are the
root and the buffers on its long wires, and 255 ``buf_8`` drive leaves.

2 Trials
--------

Each trial is a settings file in ``flow/trials`` built in a scratch build
folder from the 1.4 netlist (``make BUILD=build/trials/NAME
FLOW_SETTINGS=flow/trials/NAME.tcl`` with the level's constraints), judged
after the trees by the own estimate (``POWER_STAGE=cts``) and the path
classes (``scripts/path_classes.tcl``), and routed by the own estimate, the
fill report and, for the candidates, ``signoff run --only clocks,slack`` on
a copy of the build. Power is the own estimate on the workload; setup is the
worst slack at the slow corner with every capacitance 1.0, 1.1 and 1.2
times.

===============================  ========  ========  ========================  =====================
Trial                            Trees mW  Routed    Setup 1.0 / 1.1 / 1.2     Sign-off skew, port
                                           mW                                  spread (ns)
===============================  ========  ========  ========================  =====================
``fastb_base`` (1.4)             24.038    23.632    +0.279 / +0.043 / -0.192  0.155, 0.052
``fastb_d85``                    23.638    -         -                         -
``fastb_d95``                    23.364    23.305    -0.043 / -0.233 / -0.511  -
``fastb_d95_nosram``             23.282    23.235    +0.171 / -0.011 / -0.263  -
``fastb_d95_ndr``                23.282    23.246    -                         -
``fastb_d95_buf4``               22.195    22.128    +0.065 / -0.093 / -0.349  -
``fastb_buf4_fill12``            22.195    22.150    +0.092 / -0.056 / -0.224  -
``fastb_buf4_d85``               22.497    22.322    +0.167 / -0.047 / -0.329  -
``fastb_buf4_m20`` (set 1)       22.246    22.304    +0.299 / +0.112 / -0.121  0.375, 0.136
``fastb_buf4_d85_m20``           22.994    22.893    +0.379 / +0.319 / +0.106  -
``fastb_span150`` (set 1)        -         22.313    -                         0.338, 0.101
``fastb_span250`` (set 1)        -         22.465    -                         0.280, 0.119
``fastb_buf16``                  25.714    -         -                         -
``fastb_leaf4`` (set 3)          23.243    23.137    +0.194 / +0.015 / -0.280  -
``fastb_leaf4_sram``             23.407    23.381    -                         -
``fastb_buf8_m10``               22.560    22.583    +0.129 / -0.060 / -0.262  -
``fastb_buf8_m20``               22.897    22.896    +0.231 / +0.045 / -0.143  0.241, 0.095
``fastb_buf8_leaf``              22.875    22.974    +0.292 / +0.126 / -0.031  0.337, 0.094
``fastb_buf8_span100``           23.154    23.228    +0.164 / -0.043 / -0.308  0.251, 0.060
``fastb_buf8_span150`` (set 2)   22.762    22.797    +0.298 / +0.073 / -0.151  0.282, 0.077
``fastb_buf8_span250``           23.061    23.149    +0.297 / +0.098 / -0.118  0.298, 0.103
===============================  ========  ========  ========================  =====================

Trials that did not reach the end, each on the router's flag on a net
ahead of set or reset pins (``tools/log_errors.txt`` makes it fail the
step): ``fastb_d95_noreset`` (a repair chain on the compute reset, at the
trees), ``fastb_d95_span250`` (at the trees), ``fastb_d95_buf8`` (the
compute reset's root net, in the ECO), ``fastb_skew05`` and ``fastb_span100``
(in the ECO). ``fastb_skew16`` gave the layout of ``fastb_buf4_m20`` byte for
byte. Two more attempts were made in scratch edits of the flow and not
kept: the tree of ``clk_ring`` built first from the 1.4 cells and then that
of ``clk`` (the second run left the gated branches unbuilt, slew 5.2 ns), and
``repair_timing -recover_power`` in the ECO down to 0.1 ns at 1.2 times
(every step was taken back and no cell changed).

The cost of the buffer lists reads from the tree's cells: a tree of
``buf_2``, ``buf_4`` and ``buf_16`` (``fastb_buf16``) put ``buf_16`` where
the other lists put ``buf_8`` and drew 3.5 mW more after the trees than ``buf_2`` and
``buf_4`` alone. The leaf setting (``fastb_leaf4``) took only the register
clusters to ``buf_4``; the buffers that drive the clock gates stayed on
``buf_16`` and ``buf_8`` and kept 1.6 mW.

Neighbouring trials with the same settings but for the span or the ECO
differ by up to 0.15 mW and 0.1 ns; set 1 at 150, 200 and 250 um drew
22.313, 22.304 and 22.465 mW.

3 The lever sets
----------------

- Set 1 (``fastb_buf4_m20``): 23.244 mW in sign-off with the addition,
  0.76 mW under the limit. It misses two tree aims: the ring's port
  register ``u_ring.shift_q[4]`` lies 0.136 ns from its clock's mean at
  200 um, and the skew moves by 0.095 ns between 200 and 250 um. Its
  ``clk`` arrives at 1.779 ns at the slow corner against 1.353 ns in
  release 1.4, and its ``vliw_word`` hold arcs grow by up to 0.26 ns at the
  fast corner.
- Set 2 (``fastb_buf8_span150``), taken: 23.739 mW in sign-off with the
  addition, 0.261 mW under the limit and 0.039 mW short of the plan's aim of
  0.3 mW; every tree aim met (section 5).
- Set 3 (``fastb_leaf4``): 23.137 mW own, 0.50 mW above set 1, so about
  24.09 mW with the addition.

Each lever's saving, estimated in plan 18.4 from the trials and measured on
the closing layout, which is the layout of ``fastb_buf8_span150`` byte for
byte:

====================================  ===========  ======================
Lever                                 Estimate     Measured, own routed
====================================  ===========  ======================
P1 density 0.95                       0.33 mW      0.33 mW (``fastb_d95``)
P2 no SRAM clock buffers              0.07 mW      0.07 mW
P3 tree without buf_16, 0.2 ns        0.34 mW      0.34 mW
margin, ECO at 1.2 times
P4 span 150 um                        0.10 mW      0.10 mW
All, own estimate                     0.84 mW      0.835 mW (23.632 to
                                                   22.797)
All, sign-off before the addition     0.84 mW      0.843 mW (23.520 to
                                                   22.677)
====================================  ===========  ======================

The estimates and the measurement come from the same trials, so they agree
by construction; sign-off confirms the sum within 0.01 mW.

4 SRAM access power
-------------------

``make fastb-sram-energy`` counts the four stream SRAMs' clock edges by the
state of their enables in the workload window of sign-off (3,856 to
17,617 ns): 1.1406 mW counted, 0.0825 mW by the independent weighing, so
1.0581 mW is left out, 0.1763 mW over six instances. The level adds
0.177 mW to each (1.062 mW in all). With 0.176 mW in a copy of the
configuration the check fails:

.. code-block:: text

   sram_energy: RM_IHPSG13_1P_256x32_c2_bm_bist adds 0.1760 mW an instance, 0.1763 mW are left out
   make: *** [mk/power.mk:138: sram-energy] Error 1

The count is the same on release 1.4's netlist and on the revision's, since
both are proved equal to the same RTL and simulated without delays. By the
same method release 1.3 draws 18.878 + 0.951 - 0.069 = 19.760 mW and
release 1.4 23.520 + 1.141 - 0.083 = 24.578 mW (plan 18.2; the figures of
run 034 section 3 are corrected to these).

5 Closing layout
----------------

``make fastb-gds`` with ``flow/fast_b.tcl``; sign-off:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed, 484 s
   PASS  drc          3 of 3 items passed, 708 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=23.739 period_ns=6.25 setup_slack_ns=0.31122 hold_slack_ns=0.061312 ...
   SIGNOFF PASS alc_cluster_fast_b: 30 passed; not applicable: frozen, levels, faults, record

The mutant survivors are the two equivalent ones of releases 1.3 to 1.5
(``tb/pending``). ``make fastb-checks`` passed every own check: floorplan
check and self-test, loop report, timing report, hold report, static drop,
equivalence of the final netlist with the RTL, four-state, scan shift of all
ten chains, view check (425 arcs a corner), power estimate with its
self-test, idle power, the SRAM count, the reset report, the fill margin,
the pin comparison with its self-test and the arc comparison.

The figures for the chip, release 1.4 against the revision:

========================================  ======================  ======================
Figure                                    1.4                     1.6 (revision)
========================================  ======================  ======================
Power, sign-off                           23.520 mW               22.677 mW
Power with the access count               24.578 mW               23.739 mW (sign-off)
Clock network, sign-off group             6.232 mW                5.467 mW
Idle power (own)                          4.412 mW                3.824 mW
Energy per FIR output, sign-off / with    1.176 / 1.229 nJ        1.134 / 1.187 nJ
the count
Setup slack, slow / fast corner           +0.354 / +1.610 ns      +0.311 / +1.540 ns
Hold slack, slow / fast corner            +0.342 / +0.084 ns      +0.284 / +0.061 ns
Bypass loop, slow / fast                  +0.389 / +3.845 ns      +0.313 / +3.851 ns
Recovery / removal, compute reset         +3.553 / +0.630 ns      +3.619 / +0.612 ns
Clock tree buffers                        982                     1,121
Reset tree buffers                        743                     743
Repair and hold buffers                   6,999                   6,794
Delay cells (hold)                        229                     201
Skew, port registers from the mean        0.155, 0.052 ns         0.282, 0.077 ns
Skew at spans 50 um shorter and longer    0.142 (150), 0.173      0.251 (100), 0.241
                                          (250)                   (200)
Clock slew                                64.7 ps                 59.9 ps
Mean ``clk`` arrival, slow / fast         1.353 / 0.602 ns        1.442 / 0.599 ns
Static drop, VDD (sign-off)               0.104%                  0.187%
Gcell edges over the adjusted capacity    38 (23 horizontal,      56 (27, 29); each
at global route                           15 vertical)            at most 2 tracks over
Fill margin, setup at 1.0 / 1.1 / 1.2     +0.279 / +0.043 /       +0.298 / +0.073 /
                                          -0.192 ns               -0.151 ns
Cells placed, cell area                   25,914, 549,640 um2     25,699, 546,613 um2
========================================  ======================  ======================

The skew moves by 0.031 and 0.041 ns between spans of 100, 150 and 200 um,
inside the aim of 0.05 ns; the port registers stay within 0.1 ns of the
mean at all three (0.060, 0.077 and 0.095 ns). The larger skew (0.282 ns) is
that of the gated branches against the free ones, which the tree balances
coarsely; the port registers, which the chip sees, stay close.

Hold by class (``make fastb-hold-report``, fast corner, func), against 1.4:

======================  ========  ========  ==================================================
Class                   1.4 ns    1.6 ns    Cause of a drop
======================  ========  ========  ==================================================
Input ports             +0.122    +0.139
Register to register    +0.119    +0.121
SRAM inputs             +0.166    +0.124    the SRAM clocks hang on the tree's taps without a
                                            buffer of their own; a write-data path of
                                            ``u_outbound`` into ``u_obuf1`` is now the worst
Output ports            +0.160    +0.139    another register and path are the worst
                                            (``sout_data[6]`` in place of ``sout_valid``)
Scan shift              +0.086    +0.063    on the worst path the capture clock arrives
                                            0.045 ns after the launch clock, with the wider
                                            spread of the tree (skew 0.282 against 0.155 ns)
======================  ========  ========  ==================================================

Every class stays above the hold margin of repair (0.02 ns). With
every capacitance 10% and 20% higher, the worst hold or removal check is
+0.062 and +0.060 ns at the fast corner (``make fastb-fill-margin``).
Recovery rises by 0.066 ns and removal at the fast corner falls by 0.018 ns,
as the reset pins' clocks arrive with the wider spread of the new tree.

6 Timing-model arcs against release 1.4
---------------------------------------

``make fastb-compare-arcs`` times each model of views/1.4 and of the
revision in the same port environment. The arcs that a chip closed with the
1.4 models sees worse by the most, and the count of arcs worse by more than
0.05 ns:

==============================  ==================  ==================  ==================
Arc                             Slow 1.4 / 1.6      Typical 1.4 / 1.6   Fast 1.4 / 1.6
==============================  ==================  ==================  ==================
``test_mode`` setup             3.156 / 4.047       1.840 / 2.351       1.109 / 1.426
``rst_n`` setup                 3.327 / 4.029       1.935 / 2.326       1.156 / 1.400
``ring_capture`` setup          2.604 / 3.354       1.508 / 1.929       0.898 / 1.151
``ring_out`` clock to output    2.070 / 2.540       1.307 / 1.544       -
``vliw_word`` hold, worst       0.519 / 0.980       0.362 / 0.627       0.265 / 0.413
``sin_data`` hold, worst        0.519 / 0.925       0.378 / 0.594       0.279 / 0.404
``sout_ready`` setup            -                   -                   0.079 / 0.224
Arcs worse by more than         211 of 425          172 of 425          59 of 425
0.05 ns
==============================  ==================  ==================  ==================

Every arc stays inside its port budget (sign-off's ``slack`` and ``sdc``).
The ``vliw_word`` hold of 0.980 ns at the slow corner is below release
1.1's 0.991 ns; at the fast corner it grows by 0.149 ns.

7 Not run or open
-----------------

- The power is 0.261 mW under the limit with the access power added, 0.039
  mW short of the plan's aim of 0.3 mW. Glitch power and a second placement
  seed are counted in no figure.
- The share of the SRAMs' sign-off power that the analysis puts on their
  clock pins is not measured apart from their input pins; the addition
  rests on the independent weighing of the count script.
- One seed. The span trials and the lever trials ran with the same seed.
- A chip closed against the 1.4 models must time the revision with its own
  models (section 6); the ``vliw_word`` hold grows by up to 0.149 ns at the
  fast corner.
