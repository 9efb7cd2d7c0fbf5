Run 038: tall outline of the 160 MHz macro
==========================================

The derivative ``alc_cluster_tall`` is the RTL of release 1.6 laid out at
6.25 ns in an outline of 929.28 x 1209.60 um with its SRAMs in one column
at the east edge (plan section 19). Each trial is a settings file in
``flow/trials`` built in a scratch folder (``make tall-final
TALL=build/trials/NAME TALL_SETTINGS=flow/trials/NAME.tcl``), judged at
placement and after the trees by the own estimate on the workload (``make
tall-power-estimate POWER_STAGE=place`` and ``cts``), the half-perimeter
wire length of the stage logs and the path classes (``make
tall-path-classes``), and after routing by the own estimate, the fill
report (setup at the slow corner with every capacitance 1.0, 1.1 and 1.2
times) and ``signoff run --only clocks,slack`` on a link to the trial's
build. Release 1.6 is its working build ``build/fastb``, judged by the same
commands. The closing layout is ``tall_a_span100`` byte for byte (the DEF
of ``make tall-gds`` equals the trial's).

1 Arrangements
--------------

The three arrangements of plan 19.4 were built with the settings of release
1.6 (tree of ``buf_2``, ``buf_4`` and ``buf_8``, leaf span 150 um, 0.2 ns of
setup margin in repair, the ECO at 1.2 times the capacitance). Own power in
mW; wire length in mm of half-perimeter; setup in ns at the slow corner as
the tree stage reports it.

==========================  ===============  ===============  ==========  ===============
Trial                       Placement:       Trees:           Setup       Routed: own mW,
                            mW, wire         mW, wire         after the   setup 1.0 / 1.1
                                                              trees       / 1.2
==========================  ===============  ===============  ==========  ===============
Release 1.6 (build/fastb)   23.481, 1,147    22.762, 1,244    +0.142      22.797, +0.298
                                                                          / +0.073 / -0.151
A, column (``tall_a``)      23.039, 1,116    23.153, 1,177    +0.340      23.069, +0.424
                                                                          / +0.318 / +0.186
B, corner (``tall_b``)      23.133, 1,149    22.857, 1,263    +0.242      -
C, write pairs together     23.167, 1,142    23.215, 1,197    +0.345      23.102, +0.304
(``tall_c_span150``)                                                      / +0.172 / +0.028
==========================  ===============  ===============  ==========  ===============

The estimate at placement has no clock tree, and the tall outline saves
0.31 to 0.44 mW there against release 1.6, all of it in the logic and
register wires. After the trees the saving is gone: the tree of the tall
core drew 5.53 mW in C against 5.00 mW in release 1.6 (own split of the tree
stage, 1,129 against 1,121 buffers), with 38 more ``buf_8`` at its middle
levels. The crossbar's write paths to the SRAMs, which plan 19.4 expected to
bind, kept more than 0.5 ns of slack after the trees in all three (release
1.6: +0.678 ns), so C's shorter write wires bought nothing, and the worst
paths were the SRAM read classes in every arrangement. B's scratchpad pair
drew its wires through the 66 um gap, as plan 19.4 feared: at a span of
100 um its global route failed on the router's flag on a reset-tree net
beside that gap (``tall_b_span100``), and B was not routed further.

2 Tree and levers
-----------------

At the settings of release 1.6, A and C sign off above the aim: C at 150 um
routed to 23.10 mW own, about 24.04 mW with the access power counted. The
levers of section 18.4 were tried again on the tall core:

=============================  ========  ===============  ========================  ==================
Trial                          Trees mW  Routed own mW    Setup 1.0 / 1.1 / 1.2     Sign-off skew,
                                                                                    port spread (ns)
=============================  ========  ===============  ========================  ==================
``tall_c_span150`` (C, 1.6)    23.215    23.102           +0.304 / +0.172 / +0.028  0.234, 0.107
``tall_c_m10``                 -         22.929           +0.145 / +0.006 / -0.146  -
``tall_c_span50``              -         23.201           +0.242 / +0.199 / +0.063  0.194, 0.081
``tall_c_span100``             22.998    22.913           +0.249 / +0.086 / -0.078  0.195, 0.094
``tall_c_span100_m10``         -         23.072           +0.225 / +0.206 / +0.074  -
``tall_c_span200``             23.055    -                -                         -
``tall_c_leaf4_span100``       -         22.924           +0.188 / +0.170 / +0.068  0.287, 0.103
``tall_c_leaf24_span100``      -         22.934           +0.321 / +0.182 / -0.082  0.273, 0.106
``tall_c_buf4`` (set 1)        22.305    22.436           +0.030 / -0.009 / -0.079  -
``tall_c_buf4_m10``            -         22.250           +0.117 / +0.076 / +0.035  0.283, 0.118
``tall_c_buf4_m10_span100``    -         22.496           +0.231 / +0.212 / +0.062  0.258, 0.111
``tall_c_buf4_m10_span200``    -         22.385           +0.212 / +0.184 / -0.054  0.340, 0.185
``tall_a`` (A, 150 um)         23.153    23.069           +0.424 / +0.318 / +0.186  0.193, 0.057
``tall_a_span50``              -         23.023           +0.187 / +0.014 / -0.161  0.189, 0.087
``tall_a_span75``              -         23.135           +0.285 / +0.108 / -0.072  0.198, 0.059
``tall_a_span100`` (taken)     22.493    22.440           +0.344 / +0.188 / -0.016  0.202, 0.112
=============================  ========  ===============  ========================  ==================

- The tree of ``buf_2`` and ``buf_4`` (set 1, the reserve of plan 19.8)
  saved 0.85 mW after the trees in C, but put the stream port registers
  0.111 to 0.185 ns from the mean and moved the skew by 0.057 ns between
  150 and 200 um, so it misses two tree aims as it did in the wide outline.
- Leaf buffers of ``buf_4`` or ``buf_2`` and ``buf_4`` under a tree of
  ``buf_8`` saved nothing (22.92 and 22.93 against 22.91 mW).
- Less setup margin in repair (0.1 ns) saved 0.17 mW at 150 um and nothing
  at 100 um.
- A shorter leaf span helped most: C at 100 um drew 22.91 mW routed, and
  sign-off's power analysis of that layout (a full run stopped after its
  power check had passed, once A was chosen) gave 22.805 mW, 23.867 mW with
  the addition, 0.13 mW under the limit; A at 100 um drew 22.44 mW routed.
- Neighbouring trials differ by up to 0.7 mW routed (A at 75 and 100 um)
  and by 0.05 ns in port spread, so a single trial is judged with that
  spread in mind. One seed was used throughout.

A at 100 um is taken. It meets the power aim with the largest margin of any
trial that keeps the skew aim (0.189, 0.202 and 0.193 ns at 50, 100 and
150 um, moves of 0.013 and 0.009 ns), and its setup holds at 1.1 and 1.2
times the capacitance. It misses one tree aim: the inbound port register
``u_inbound.beat_q`` arrives 0.112 ns after the mean of the port registers
at the slow corner (aim 0.1 ns; 0.054 ns at the typical and 0.036 ns at the
fast corner). The stream port registers sit in the pocket at the east edge,
about 900 um from the clock pin, at the far end of the tree; at 75 and
150 um the same layout kept them within 0.059 and 0.057 ns, at 0.7 and
0.6 mW more. The miss stays open with this figure.

3 Sign-off of the taken layout
------------------------------

``signoff run signoff/alc_cluster_tall.toml --record -j 8`` on the working
build at commit e65fc5a ended with SIGNOFF PASS (30 passed; frozen, levels
and faults not applicable, record written to ``runs/signoff.csv``). The run
before it, without ``--record``, passed the same 30 checks and failed only
``record`` for want of the level's rows. ``make tall-checks`` passed every
own check, in order, each self-test failing on its broken input:

.. code-block:: text

   SIGNOFF PASS alc_cluster_tall: 30 passed; not applicable: frozen, levels, faults, record
   figures: power_mw=23.385 setup_slack_ns=0.37434 hold_slack_ns=0.087782 die_area_um2=1.1241e+06
            wire_length_um=1.3685e+06 cell_area_um2=5.4793e+05 die_aspect=1.3017
   FAIL  sin_valid at (400.00, 0.50) is not on the east edge
   FAIL  sin_data[0] at 701.40 um beside an SRAM on the east edge
   FAIL  straps without a mirror image of their net: ['VDD at 114.64', 'VDD at 815.12']
   fill-margin: met at 1.1 times the capacitance, 0.188 ns against at least 0.0 ns
   fill-margin: met at 1.2 times the capacitance, -0.016 ns against at least -0.192 ns
   sram_energy: window 3856 to 17617 ns, 6 SRAMs, 1.1406 mW counted edge by edge, 0.0825 mW from independent probabilities

The three ``FAIL`` lines are the floorplan check's self-tests, which must
fail. The SRAM count leaves out 1.058 mW, 0.176 mW an instance, under the
0.177 mW that the configuration adds.

4 Release 1.6 against the derivative
------------------------------------

Sign-off's instance table of each level (run ``workload``, window 3,856 to
17,617 ns, typical corner), split by ``scripts/power_table.py``; release 1.6
from run 036:

==================================================  ==============  ==============
Group                                               1.6             1.7 (tall)
==================================================  ==============  ==============
Clock tree buffers                                  1,121, 4.739    1,240, 4.584
Clock gates                                         244, 0.729      244, 0.722
Registers clocked every cycle, loading new data     52, 0.518       52, 0.535
Registers clocked every cycle, holding              109, 0.760      109, 0.762
Registers behind a clock gate                       5,213, 9.701    5,213, 9.644
Repair and hold buffers                             6,794, 3.103    7,126, 3.078
Logic                                               12,166, 2.971   12,163, 2.843
SRAMs, as the analysis weighs them                  0.156           0.156
Sign-off total before the addition                  22.677 mW       22.323 mW
SRAM access power added in sign-off                 +1.062 mW       +1.062 mW
Sign-off ``power_mw``                               23.739 mW       23.385 mW
Margin under 24.0 mW                                0.261 mW        0.615 mW
==================================================  ==============  ==============

By unit, clock network aside (mW): ``u_datapath.u_mul0`` 4.236 -> 4.194,
``u_mul1`` 4.115 -> 4.077, ``u_issue`` 2.176 -> 2.195, ``u_alu0`` 1.520 ->
1.246, ``u_alu1`` 0.928 -> 0.969, the four ALU files 2.052 -> 1.991,
``u_outbound`` 0.388 -> 0.358, ``u_div`` 0.307 -> 0.358, the multiplier
``a`` files 0.634 -> 0.615, other units 0.738 -> 0.772. The saving is in
the clock tree (-0.155 mW, with 119 more but smaller buffers at a span of
100 um) and in the logic and repair buffers around the ALUs, whose results
travel a band 473 um wide instead of 1,174 um.

The other figures (sign-off unless marked own):

========================================  =======================  =======================
Figure                                    Release 1.6              Release 1.7
========================================  =======================  =======================
Die, aspect                               1204.32 x 933.66 um,     929.28 x 1209.60 um,
                                          0.775                    1.3017
Idle power (own)                          3.824 mW                 3.630 mW
Energy per FIR output, with the count     1.187 nJ                 1.169 nJ
Setup, func, slow / fast                  +0.311 / +1.540 ns       +0.374 / +1.554 ns
Hold, func, slow / fast                   +0.284 / +0.061 ns       +0.317 / +0.088 ns
Bypass loop, slow / fast (own)            +0.313 / +3.851 ns       +0.409 / +3.905 ns
Compute reset recovery slow / removal     +3.619 / +0.612 ns       +3.798 / +0.551 ns
fast (own)
Clock tree buffers, reset tree buffers    1,121, 744               1,240, 744
Repair and hold buffers, delay cells      6,794, 201               7,126, 232
Skew, port registers from the mean        0.282, 0.077 ns          0.202, 0.112 ns
Skew at spans 50 um shorter and longer    0.251 / 0.241 ns         0.189 / 0.193 ns
Clock slew                                60 ps                    61 ps
Static drop, VDD / VSS                    0.187% / -               0.153% / 0.114%
Gcell edges over capacity at global       56, at most 2 tracks     12, at most 2 tracks
route
Wire length                               1,431,490 um             1,368,500 um
Fill margin at 1.1 / 1.2 times            +0.073 / -0.151 ns       +0.188 / -0.016 ns
Cells, cell area                          25,699, 546,613 um2      26,147, 547,930 um2
========================================  =======================  =======================

Hold by class (``make tall-hold-report``, fast corner, func), against
release 1.6: input ports +0.128 (1.6 +0.139), register to register +0.119
(+0.121), SRAM inputs +0.151 (+0.124), output ports +0.135 (+0.139), scan
shift +0.089 (+0.063). The input ports drop by 0.011 ns because the
``vliw_word`` port registers, beside the clock pin, are clocked 0.014 ns
before the mean; the output ports drop by 0.004 ns with the stream port
registers at the far end of the tree; both stay above the repair margin of
0.08 ns for ports. Removal of the compute reset at the fast corner falls by
0.061 ns to +0.551 ns and recovery rises by 0.179 ns, as the tree's
registers are clocked with a different spread against the same reset tree.

5 Timing-model arcs
-------------------

``make tall-compare-arcs`` times the 1.6 and 1.7 models in the same port
environment. 182, 155 and 90 arcs of 425 are worse for the chip by more
than 0.05 ns at the slow, typical and fast corners. The largest changes
(slow corner unless marked):

- ``sin_ready`` shortest clock to output 2.504 -> 2.021 ns (fast 0.990 ->
  0.799) and ``ring_out`` 2.406 -> 2.002 ns: the stream and ring port
  registers are clocked earlier in the shorter tree.
- Input setup of ``vliw_word`` and ``sin_data`` up by 0.35 to 0.48 ns
  (fast up to 0.20 ns), for the same reason; every arc stays inside its
  port budget.
- Hold of ``test_mode`` against ``clk`` 0.114 -> 0.371 ns (fast 0.080 ->
  0.151) and of ``vliw_word[64]`` 0.714 -> 0.877 ns. The worst
  ``vliw_word`` hold falls from 0.980 to 0.877 ns (fast 0.413 -> 0.358),
  and the worst ``sin_data`` hold from 0.945 to 0.760 ns.
- Mean clock arrival at the registers (SDC of the views): ``clk`` 1.219,
  0.774 and 0.515 ns at the slow, typical and fast corners (1.6: 1.259,
  0.812, 0.551); ``clk_ring`` 0.797, 0.524 and 0.363 ns (1.002, 0.652,
  0.448).

6 Failed, unchecked or open
---------------------------

- The stream port registers arrive 0.112 ns after the mean of the port
  registers at the slow corner, against the aim of 0.1 ns (section 2).
- B was not routed: its global route at 100 um failed on the router's flag
  on a reset-tree net, and at 150 um it was not routed.
- One placement seed; neighbouring trials differ by up to 0.7 mW routed.
  The margin of 0.615 mW covers that spread, but glitch power is counted in
  no figure.
- The C layout at 100 um had a full sign-off run stopped after its power
  check; its other figures are the trial's own.
