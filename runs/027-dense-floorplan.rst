Run 027: floorplan trials and sign-off of the dense derivative
==============================================================

1 Plan figures
--------------

The figures of ``doc/plan.rst`` sections 14.2 and 14.3 were measured on the
routed layout of release 1.0 (the 1.1 layout differs in two nets) with
``make regions``, which runs ``scripts/region_use.py`` and
``scripts/cut_demand.py`` on the final DEF. The plan was reviewed before the
first layout (``doc/design_review.rst``, DR-15 to DR-22). Trial 1 took the
review's fixes in its settings, and the text of section 14 was corrected
after it (commit 610993e).

2 Trials
--------

Every trial was built from the patched RTL of release 1.1 through the GDS in
a build folder of its own (``make dense-gds BUILD=... DENSE_SETTINGS=...``,
eight or six threads). Trials 1 to 3 rebuild from commit 3f707e1 with
``flow/dense.tcl``, ``flow/trials/dense_straps.tcl`` and
``flow/trials/dense_taps.tcl``, and trial 4 from ``flow/dense.tcl`` at
commit f89a086 or later. Each was and judged at global route by its congestion report,
by ``scripts/region_use.py`` and by the layout picture, and the routed
trials by ``signoff run signoff/alc_cluster_dense.toml --only clocks,slack``.
They are listed in the following table. Edges are the gcell edges that the
last global route left above their adjusted capacity (every one with free
tracks), the channel is the outbound pair's, and slacks and skew are
sign-off's at the slow (setup) and fast (hold) corners.

=====  ==================================  ============  ========  =======  =======  =======  =======
Trial  Settings                            Edges         Channel   Setup    Hold     Skew     Port
                                           (tracks)      use       (ns)     (ns)     (ns)     (ns)
=====  ==================================  ============  ========  =======  =======  =======  =======
1      plan after review, straps 12.5 um   76 (99)       88.3%     +1.303   +0.084   0.190    0.068
       inside the core
2      1 with straps at 39.12 um           21 (28)       85.3%     not routed
3      2 with the channels capped at 80%   3,021         2.3%      -0.996 at global route, stopped
       and one SRAM a tap                  (6,189)
4      2 with one SRAM a tap               22 (27)       85.8%     +1.227   +0.089   0.212    0.084
=====  ==================================  ============  ========  =======  =======  =======  =======

Trial 1 routed without a marker, but its congestion sat in one column at
x = 375 um from y = 540 to 650 um, beside the south-west corner of the
scratchpad pair. There the
wiring into the scratchpad channel turns round the pair, and a VDD strap at
x = 377.38 um took about nine Metal2 and Metal4 tracks with its via stacks
through the whole column, at capacities of 17 to 20 tracks a gcell edge.
Trial 2 moved the straps to an offset of 39.12 um, so that none stands
within 30 um beside the end of a pair, and the edges fell from 76 to 21 with
nothing else changed. The latest clock branch of trial 1 (``make
clock-trace``) came from ``clkbuf_leaf_2_clk``, an sg13g2_buf_16 in the pocket that the SRAM
rule had given three SRAM clocks (``u_ibuf0``, ``u_ibuf1``, ``u_obuf1``):
222.6 fF on 1,291 um of wire, which delayed the register files below it to
0.09 ns after the mean.

Trial 3 tried two changes at once, each at a cause: at most one SRAM on a
tap net, and a partial blockage at 80% over each pair channel, whose
wrapper registers had filled the outbound channel to 88%. The blockage emptied
all three channels to 2 to 3% of their rows, moved the wrapper registers
into the pocket (85.3%) and left 3,021 edges over capacity and -0.996 ns of
setup at global route, so the trial was stopped in detailed routing and the
blockage was taken out of the scripts again. Trial 4 kept only the tap rule
and is the closing layout. Its SRAM clocks arrive 0.480 to 0.513 ns ahead of
the mean register arrival at the slow corner (estimated parasitics at the
tree stage), each on its own sg13g2_buf_8 or buf_16 tap above the leaves.

3 Clock trees at three spans
----------------------------

The closing settings were built again with a leaf span of 200 and 300 um
(``flow/trials/dense_span200.tcl``, ``dense_span300.tcl``) and judged with
``--only clocks,slack``. The figures are listed in the following table.

==============================  ========  ========  ========
Figure                          200 um    250 um    300 um
==============================  ========  ========  ========
Buffers, ``clk`` and            940, 43   926, 41   909, 41
``clk_ring``
Latency ``clk``, mean, slow     1.510     1.339     1.470
Skew ``clk``, slow              0.165     0.212     0.185
Port registers, furthest from   0.063     0.084     0.069
the mean, slow
Clock slew, typ                 65.3 ps   68.7 ps   68.3 ps
Setup slack, slow               +1.012    +1.227    +1.175
Hold slack, fast                +0.096    +0.089    +0.061
==============================  ========  ========  ========

The skew moves by at most 0.047 ns between the three spans, below the
0.05 ns of the plan, and every span meets the aims of 150 ps of slew and
0.1 ns for the port registers. The chosen span gives the largest skew of the
three. Its latest registers (``make clock-trace``) are register-file entries
behind their clock gates whose sg13g2_buf_4 leaves drive eight sinks in
211 ps, not an SRAM branch, and no late branch of the kind in run 026
appeared at any span.

4 Sign-off
----------

The post-route ECO stage of the closing layout met the last misses, which
were fast-corner hold on the routed and extracted layout (the stage's own
report, ``build/dense/flow/reports/5_3_eco.txt``):

.. code-block:: text

   figure                           before      after
   slow setup wns (ns)               0.935      0.935
   fast hold wns (ns)               -0.009      0.051
   cells added                          57
   cells resized                        12
   nets rerouted                       118

The closing layout (``make dense-gds``, four threads) was signed off with
``signoff run signoff/alc_cluster_dense.toml --record -j 8`` in 1,023 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 612 s
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alc_cluster_dense: 30 passed; not applicable: frozen, levels, faults, record

``make dense-checks`` passed: floorplan check and its self-test, loop report
(1.442 ns slow, 4.985 ns fast), timing and hold reports, IR drop, equivalence
of the final netlist with the patched RTL, four-state runs, scan shift of all
ten chains and the view check.

5 Release 1.1 against the derivative
------------------------------------

The two macros are compared in the following table. The figures of release
1.1 come from its sign-off record (runs 024 and 025), its per-corner slacks
from ``signoff run signoff/alc_cluster_eco1.toml --only slack`` on the
rebuilt 1.1 layout, and its cells, wires and vias from
``scripts/cell_classes.py`` and ``scripts/route_stats.py`` on that layout;
those of the derivative from the sign-off of section 4 and the same scripts.

====================================  ======================  ======================
Figure                                Release 1.1             Derivative
====================================  ======================  ======================
Die                                   1295.52 x 1005.48 um,   1204.32 x 933.66 um,
                                      1,302,619 um2           1,124,425 um2 (-13.7%)
Utilization at floorplan              55.9%                   65.2%
Utilization routed (cells and SRAMs   66.7%                   77.2%
over the core)
Repair buffers and resizes            4,968, 36,154 um2       4,875, 36,684 um2
Clock-tree buffers                    996, 20,960 um2         967, 17,436 um2
Hold buffers                          281, 3,074 um2          260, 3,166 um2
Buffers of the ``clk`` tree           949                     926
Buffers of the ``clk_ring`` tree      47                      41
Wire Metal1 / Metal2 / Metal3         33,863 / 392,280 /      28,496 / 370,481 /
(um)                                  514,885                 516,906
Wire Metal4 / Metal5 (um)             269,363 / 231,286       273,932 / 237,494
Wire, all                             1,441,677 um            1,427,309 um
Via1 / Via2 / Via3 / Via4             92,421 / 84,832 /       90,981 / 86,950 /
                                      16,705 / 8,018          17,924 / 8,504
Setup slack, slow / typ / fast        +0.870 / +2.308 /       +1.227 / +2.442 /
                                      +2.755 ns               +2.839 ns
Hold slack, slow / typ / fast         +0.325 / +0.161 /       +0.286 / +0.166 /
                                      +0.061 ns               +0.089 ns
Bypass loop, slow / fast              +1.165 / +4.919 ns      +1.442 / +4.985 ns
Skew ``clk``, slow                    0.148 ns                0.212 ns
Port registers from the mean          0.069 ns                0.084 ns
Clock slew, typ                       67.0 ps                 68.7 ps
Power, clock network                  5.23 mW                 4.92 mW
Power, registers                      12.96 mW                13.01 mW
Power, combinational logic            4.66 mW                 4.77 mW
Power, SRAMs                          0.13 mW                 0.13 mW
Power, total                          22.98 mW                22.82 mW
Static drop, VDD                      0.09% (1.08 mV)         0.094% (1.12 mV)
====================================  ======================  ======================

The power is that of the sustained workload on the same window (3,832 to
20,345 ns) at the typical corner. The derivative has 14% less die, 1% less
wire and a shorter clock tree, which saves 0.31 mW of clock power, and its
setup slack is 0.36 ns larger. The skew is 0.06 ns larger, and the port
registers stay within 0.1 ns of the mean.

6 Not checked
-------------

The channel of the outbound pair ends at 85.8% of its rows, above the 80%
that the review suggested, because the wrapper registers belong beside their
SRAM pins and the only cap tried emptied the channels (trial 3). It routed
without a marker. Only one seed and one placement density (0.75) were tried.
The skew of the chosen span is the largest of the three, and a span of 200 um
would give 0.047 ns less; its own neighbours (150 and 250 um) were not built.
No chip route was tried against the derivative's LEF, and the derivative
holds no metal fill, as release 1.1.
