Run 040: compact outline of the 160 MHz macro
=============================================

The revision ``alc_cluster_compact`` is the RTL of release 1.6 laid out at
6.25 ns at 70% starting utilization in a die of 1177.92 x 907.20 um
(1,068,609 um2, 5.0% below release 1.6) with the pins of release 1.6 (plan
section 20). Each trial is a settings file in ``flow/trials`` built in a
scratch folder (``make compact-final COMPACT=build/trials/NAME
COMPACT_SETTINGS=flow/trials/NAME.tcl``), judged at placement and after the
trees by the own estimate on the workload (``make compact-power-estimate
POWER_STAGE=place`` and ``cts``), the half-perimeter wire of the stage logs,
the worst setup slack of the tree stage and the path classes (``make
compact-path-classes``, ideal clocks), at global route by the gcell edges
over capacity (``scripts/congestion_image.py``), and after routing by the
own estimate, the fill report and ``signoff run --only clocks,slack`` on a
link to the trial's build. Release 1.6 is its working build
``build/fastb``. The census (``make census``) ran on release 1.6, release
1.7 and the closing layout. The closing layout is that of ``flow/compact.tcl``
built in ``build/compact`` at commit ba1272a.

1 Census of release 1.6
-----------------------

``make fastb-census`` reconciles the final layout of release 1.6 exactly:
20,162 cells and 407,627 um2 from synthesis, 7,973 cells and 82,882 um2
added, 78,005 um2 from the swap to scan flops, 2,436 cells and 21,891 um2
taken out, 25,699 cells and 546,613 um2 in the end. Its classes, causes and
the commands that inserted them stand in plan section 20.2. Two findings
set the levers:

- Sign-off holds every net of an IHP design, clocks included, to a fanout
  of 8 (``signoff help timing``, electrical). That limit alone requires
  1,586 of the 2,477 repair buffers on nets of 9 to 32 pins, 743 buffers in
  the reset tree and at least 649 clock leaves. A reset tree at a fanout of
  16 (``reset_tree_fanout 16`` on trial ``compact_ne_span100``) was built
  to the trees with 348 buffers in place of 743 and 22.565 mW own after the
  trees; it breaks that limit and was not pursued, and neither were the
  trees of ``scan_en`` and the clock at a fanout of 16.
- The clock tree draws 4.797 mW of the 7.735 mW that the added cells draw,
  and the repair buffers 2.552 mW, of which 0.386 mW is their own internal
  power. The tree is the lever with power in it.

2 Arrangements
--------------

The three arrangements of plan 20.5 were built with the settings of release
1.6 (tree of ``buf_2``, ``buf_4`` and ``buf_8``, leaf span 150 um, 0.2 ns of
setup margin in repair, the ECO at 1.2 times the capacitance) and straps at
a core offset of 21.12 um. Own power in mW; wire in mm of half-perimeter;
setup in ns at the slow corner as the tree stage reports it; gcell edges
over capacity at global route.

============================  ===============  ===============  =========  ==============
Trial                         Placement:       Trees:           Setup      Global route:
                              mW, wire         mW, wire         after the  edges over,
                                                                trees      setup
============================  ===============  ===============  =========  ==============
Release 1.6 (build/fastb)     23.481, 1,147    22.762, 1,244    +0.142     56, +0.353
A, 1.6's (``compact_a``)      23.632, 1,143    22.935, 1,243    +0.281     118, +0.382
S, side by side               23.320, 1,108    stopped          (+0.249)   -
(``compact_side``)
B, north-east                 23.147, 1,121    22.912, 1,186    +0.356     7, +0.426
(``compact_ne``)
============================  ===============  ===============  =========  ==============

A overflowed 118 gcell edges (142 by the router's count, by 160 tracks),
all beside the scratchpad pair's south-west corner, where the wires into
its channel turn through the logic, as in run 027. S drew 0.3 mW less than
A at placement, but its tree stage stopped on the router's flag on the
compute reset's root net (``_03730_`` "may move by 0.74 of the supply"),
with -0.121 ns of setup at placement against -0.054 ns for B. B has the
least power at placement and the fewest edges over, so it is taken. The
path classes of A and B (ideal clocks) put the SRAM read class worst in
both (-0.026 and -0.054 ns at placement), and the crossbar's class into the
register files at +0.527 ns in A and +0.371 ns in B, the cost of the files
that B's placer puts into the gap between the east pairs.

3 Tree and levers
-----------------

On B, with the straps at 21.12 um (``compact_ne_*``), at 47.04 um
(``compact_b``, ``compact_buf4*``) and at 49.04 um (the closing layout and
``compact_span*``); setup at the slow corner with every capacitance 1.0,
1.1 and 1.2 times from the fill report where it ran, else sign-off's setup
at 1.0 times; skew and port spread from sign-off's clocks check.

================================  ======  ======  ========================  =============  =========
Trial                             Trees   Routed  Setup 1.0 / 1.1 / 1.2     Skew, port     Latency
                                  mW      own mW                            spread (ns)    (ns)
================================  ======  ======  ========================  =============  =========
``compact_ne`` (150 um, buf_8)    22.912  -       -                         -              -
``compact_ne_span100``            22.707  22.737  +0.312 / +0.219 / +0.065  0.204, 0.096   1.365
``compact_ne_span200``            none    -       -                         -              -
``compact_ne_span100_m10``        22.745  -       -                         -              -
``compact_ne_span100_buf4``       22.077  21.959  +0.283 / - / -            0.239, 0.100   1.552
``compact_b`` (100 um, buf_8)     -       22.881  +0.365 / +0.268 / +0.125  0.203, 0.102   1.350
``compact_buf4``                  -       22.161  +0.377 / +0.265 / +0.131  0.279, 0.117   1.713
``compact_buf4_span50``           -       22.217  +0.227 / - / -            0.244, 0.118   1.670
``compact_buf4_span150``          -       22.061  +0.340 / - / -            0.292, 0.120   1.562
``compact_buf4_skew08``           -       22.632  +0.410 / - / -            0.284, 0.107   1.829
``compact_span50``                -       -       +0.308 / - / -            0.246, 0.139   1.866
Closing layout (100 um, buf_4)    -       22.118  +0.213 / +0.188 / +0.020  0.245, 0.138   1.678
``compact_span150``               -       -       +0.267 / - / -            0.313, 0.123   1.534
================================  ======  ======  ========================  =============  =========

- The leaf span of 100 um saved 0.2 mW after the trees against 150 um, as
  in run 038. At 200 um the tree stage stopped on the router's flag on a
  net ahead of reset pins (``net256``).
- Less setup margin in repair (0.1 ns) saved nothing (22.745 against
  22.707 mW after the trees).
- The tree of ``buf_2`` and ``buf_4`` saved 0.63 mW after the trees and
  0.72 to 0.78 mW routed. It brings the clock 0.2 to 0.36 ns later and, in
  every trial, keeps the port registers 0.100 to 0.139 ns from their mean
  against 0.096 to 0.102 ns with ``buf_8``. A skew limit of 0.08 ns took
  back 0.47 mW of the saving and left 0.107 ns.
- Release 1.6's tree on B drew 22.881 mW routed, about 23.82 mW in
  sign-off with the count: over the aim of 23.7 mW. The tree of ``buf_2``
  and ``buf_4`` is taken (plan 20.8), and the straps move to 49.04 um so
  that none stands within 30 um beside an open pair end (DR-73).
- Neighbouring trials differ by up to 0.26 mW routed with the same tree
  and by up to 0.04 ns in port spread; one seed was used throughout.

4 Sign-off of the closing layout
--------------------------------

``signoff run signoff/alc_cluster_compact.toml --record -j 8`` on the
working build at commit ba1272a ended with SIGNOFF PASS (30 passed; frozen,
levels, faults and record not applicable, the level's 22 rows written to
``runs/signoff.csv``). ``make compact-checks`` passed every own check, in
order, each self-test failing on its broken input:

.. code-block:: text

   SIGNOFF PASS alc_cluster_compact: 30 passed; not applicable: frozen, levels, faults, record
   figures: power_mw=23.066 setup_slack_ns=0.21969 hold_slack_ns=0.063731 die_area_um2=1.0686e+06
            core_area_um2=1.0069e+06 cell_area_um2=5.476e+05 wire_length_um=1.3989e+06 die_aspect=1.2984
   FAIL  sin_valid at (0.50, 400.00) is not on the south-left edge
   FAIL  u_ibuf east end at 431.52 um has straps within 30.0 um beside it, at 461.92
   equivalence: EQUIVALENT (exit 0)
   fill-margin: met at 1.1 times the capacitance, 0.188 ns against at least 0.0 ns
   fill-margin: met at 1.2 times the capacitance, 0.020 ns against at least -0.192 ns
   sram_energy: window 3856 to 17617 ns, 6 SRAMs, 1.1406 mW counted edge by edge, 0.0825 mW from independent probabilities

The two ``FAIL`` lines are the floorplan check's self-tests (a stream pin
moved to the west edge, a strap moved 2 um towards the inbound pair), which
must fail. The SRAM count leaves out 1.058 mW, 0.176 mW an instance, under
the 0.177 mW that the configuration adds.

5 Release 1.6 against the revision
----------------------------------

Sign-off's instance table of each level (run ``workload``, window 3,856 to
17,617 ns, typical corner), split by ``scripts/power_table.py``:

==================================================  ==============  ==============
Group                                               1.6             1.8 (compact)
==================================================  ==============  ==============
Clock tree buffers                                  1,121, 4.739    1,320, 4.241
Clock gates                                         244, 0.729      244, 0.724
Registers clocked every cycle, loading new data     52, 0.518       52, 0.515
Registers clocked every cycle, holding              109, 0.760      109, 0.770
Registers behind a clock gate                       5,213, 9.701    5,213, 9.676
Repair and hold buffers                             6,794, 3.103    7,208, 3.023
Logic                                               12,166, 2.971   12,144, 2.897
SRAMs, as the analysis weighs them                  0.156           0.157
Sign-off total before the addition                  22.677 mW       22.004 mW
SRAM access power added in sign-off                 +1.062 mW       +1.062 mW
Sign-off ``power_mw``                               23.739 mW       23.066 mW
Margin under 24.0 mW                                0.261 mW        0.934 mW
==================================================  ==============  ==============

By unit, clock network aside (mW): ``u_datapath.u_mul0`` 4.236 -> 4.239,
``u_mul1`` 4.115 -> 4.061, ``u_issue`` 2.176 -> 2.191, ``u_alu0`` 1.520 ->
1.397, ``u_alu1`` 0.928 -> 0.959, the four ALU files 2.052 -> 1.995,
``u_outbound`` 0.388 -> 0.497, ``u_div`` 0.307 -> 0.260, ``u_inbound``
0.140 -> 0.141. The saving is in the clock tree (-0.498 mW, with 199 more
but smaller buffers) and in the logic and repair buffers round the ALUs;
the outbound unit draws 0.11 mW more with its pair at the east edge.

The census of the two layouts, cells added after synthesis (count, um2, mW
of the own estimate):

==============================  ======================  ======================
Class                           1.6                     1.8
==============================  ======================  ======================
Repair buffers                  4,434, 34,007, 2.552    4,799, 36,032, 2.451
Clock-tree buffers              1,121, 20,817, 4.797    1,320, 19,322, 4.290
Reset-tree buffers              744, 12,929, 0.004      744, 12,917, 0.004
Tie cells                       596, 4,326, 0           596, 4,326, 0
Rebuilt logic                   529, 5,024, 0.280       432, 3,968, 0.149
Hold buffers                    260, 1,887, 0.007       165, 1,198, 0.010
Delay cells                     201, 3,208, 0.085       261, 4,122, 0.082
Port buffers                    88, 684, 0.010          79, 613, 0.011
All added                       7,973, 82,882, 7.735    8,396, 82,497, 6.996
Synthesized cells taken out     2,436, -21,891          2,268, -20,613
Final standard cells            25,699, 546,613 um2     26,290, 547,597 um2
==============================  ======================  ======================

Hold and delay cells by cause in 1.8: port inputs 185 (1.6: 210), SRAM
inputs 161 (163), scan shift 66 (48), register to register 10 (34).

The other figures (sign-off unless marked own):

========================================  =======================  =======================
Figure                                    Release 1.6              Release 1.8
========================================  =======================  =======================
Die, aspect (width over height)           1204.32 x 933.66 um,     1177.92 x 907.20 um,
                                          1.2899                   1.2984
Die area, core area                       1,124,425, 1,061,120     1,068,609, 1,006,891
                                          um2                      um2
Standard cells in the core less the       71.5%, 75.1%             77.1%, 81.0%
SRAMs, in the rows
Idle power (own)                          3.824 mW                 3.388 mW
Energy per FIR output, with the count     1.187 nJ                 1.153 nJ
Setup, func, slow / fast                  +0.311 / +1.540 ns       +0.220 / +1.530 ns
Hold, func, slow / fast                   +0.284 / +0.061 ns       +0.276 / +0.064 ns
Bypass loop, slow / fast (own)            +0.313 / +3.851 ns       +0.532 / +3.910 ns
Compute reset recovery slow / removal     +3.619 / +0.612 ns       +3.798 / +0.559 ns
fast (own)
Skew, port registers from the mean        0.282, 0.077 ns          0.245, 0.138 ns
Skew at spans 50 um shorter and longer    0.251 / 0.241 ns         0.246 / 0.313 ns
Clock slew                                60 ps                    64 ps
Static drop, VDD / VSS                    0.187% / -               0.104% / 0.102%
Gcell edges over capacity at global       56, at most 2 tracks     23, 1 track each
route
Wire length                               1,431,490 um             1,398,946 um
Fill margin at 1.1 / 1.2 times            +0.073 / -0.151 ns       +0.188 / +0.020 ns
========================================  =======================  =======================

Hold by class (``make compact-hold-report``, fast corner, func), against
release 1.6: input ports +0.135 (+0.139), register to register +0.102
(+0.121), SRAM inputs +0.124 (+0.124), output ports +0.093 (+0.139), scan
shift +0.067 (+0.063). Three classes drop, each with its cause:

- Output ports by 0.046 ns: ``sout_data`` leaves registers in the south
  pocket that the tree of ``buf_2`` and ``buf_4`` clocks ahead of the mean
  of the port registers, and the output budgets count from that mean. The
  slack stays above the repair margin of 0.08 ns for ports.
- Register to register by 0.019 ns: ``u_mul0.m1_control_q`` to
  ``m2_control_q``, captured 0.016 ns late on a neighbouring leaf, with no
  logic between them.
- Input ports by 0.004 ns: ``scan_in[9]`` into ``u_ring.shift_q[39]``,
  captured 0.011 ns early.

6 Timing-model arcs
-------------------

``make compact-compare-arcs`` times the 1.6 and 1.8 models in the same port
environment. 192, 174 and 157 arcs of 425 are worse for the chip by more
than 0.05 ns at the slow, typical and fast corners, most of them by the
later clock of the tree of ``buf_2`` and ``buf_4``. The mean clock arrival
at the registers (SDC of the views) is 1.470, 0.942 and 0.628 ns for
``clk`` at the slow, typical and fast corners (1.6: 1.259, 0.812, 0.551),
and 0.989, 0.636 and 0.427 ns for ``clk_ring`` (1.002, 0.652, 0.448). The
largest changes (slow corner unless marked):

- Hold of ``test_mode`` against ``clk`` 0.114 -> 1.018 ns (fast 0.080 ->
  0.423).
- Hold of ``vliw_word`` up by up to 0.473 ns (``vliw_word[107]`` 0.674 ->
  1.148 ns; fast 0.291 -> 0.472 ns).
- Clock to output of ``sout_data[29]`` 2.175 -> 2.769 ns (fast 0.894 ->
  1.069 ns); every clock-to-output arc grows by 0.123 to 0.594 ns.
- Input setup falls by up to 0.785 ns, for the same reason. Every arc
  stays inside its port budget.

7 Failed, unchecked or open
---------------------------

- The port registers of ``clk`` lie 0.138 ns from their mean at the slow
  corner, against the aim of 0.1 ns: ``u_inbound.beat_q`` in the south
  pocket arrives 0.138 ns after the mean, and the ``vliw_word`` and
  ``vliw_stall`` registers beside the clock pin arrive early. Three trees
  were tried (section 3): release 1.6's tree kept 0.102 ns at 0.72 mW more,
  over the power aim; a skew limit of 0.08 ns kept 0.107 ns at 0.47 mW
  more. The miss stays open with this figure (sign-off's limit is 0.5 ns).
- The skew moves by 0.068 ns between spans of 100 and 150 um (aim 0.05 ns);
  the same tree with the straps at 47.04 um moved by 0.035 and 0.013 ns, so
  the move is within the spread of neighbouring layouts.
- S stopped at the trees and was not routed; A was not routed.
- One placement seed. Glitch power is counted in no figure; the margin of
  0.934 mW is the widest of the 160 MHz levels.
- The census is a report: it fails on a missing input or an unread line,
  but it holds no bound.
