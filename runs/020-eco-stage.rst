Run 020: the ECO stage on a route with no hold margin
=====================================================

1 Run
-----

Stage ``5_3_eco`` (``flow/eco.tcl``, commit 561dc95) reads the routed
database, extracts it, times it at both corners in mode ``merged`` and repairs
it only where a slack is negative or a limit is broken. Run 020 proved it on
a layout of the frozen RTL that was routed with no hold margin, in its own
build folder:

.. code-block:: text

   FLOW_HOLD_MARGIN=0 FLOW_HOLD_MARGIN_SRAM=0 make BUILD=build/h_eco THREADS=4 route
   make BUILD=build/h_eco THREADS=4 gds
   signoff run signoff/alc_cluster.toml -D build=build/h_eco --only slack,electrical,routing --out build/h_eco/so

The first line routed the design with a repair hold margin of 0 ns and no
SRAM hold margin beyond the 50 ps of hold uncertainty. The second ran the ECO
stage, fill and the GDS with the committed margins (0.02 ns, SRAM 0.10 ns).

2 Cause and fix
---------------

Timed with the SRAM hold margin restored, the routed layout missed hold at
60 SRAM inputs at the fast corner and 2 at the slow corner, as its SRAM hold
report shows:

.. code-block:: text

   SRAM             corner  hold wns  inputs failing
   u_ibuf0.u_macro  slow     -0.010      43       1
   u_ibuf0.u_macro  fast     -0.072      43      20
   u_obuf0.u_macro  fast     -0.028      43      10

The stage repaired hold to its margin with delay buffers, legalized only the
new and resized cells and rerouted the touched nets. The figures of its report
(``reports/5_3_eco.txt``) are listed in the following table.

==============================  ========  ========
Figure                          Before    After
==============================  ========  ========
Setup WNS, slow                 0.576 ns  0.565 ns
Hold WNS, slow                  -0.010    0.177 ns
Setup WNS, fast                 2.381 ns  2.381 ns
Hold WNS, fast                  -0.072    0.055 ns
Slew, capacitance, fanout       0, 0, 0   0, 0, 0
Cells added, resized, moved               102, 15, 0
Nets rerouted                             203
Router and antenna violations             0, 0
==============================  ========  ========

A comparison of the two DEF files showed no other cell moved. Sign-off then
passed the checks that were run on the repaired layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 54 s
   PASS  slack        39 of 39 items passed, 55 s
   PASS  routing      6 of 6 items passed, 128 s
   figures: setup_slack_ns=0.75269 hold_slack_ns=0.066936

``equiv-final`` found the repaired netlist equal to the RTL.

3 Clean and disturbed inputs
----------------------------

On the default route and on the repaired database the stage ran no repair,
rerouted nothing and wrote a DEF identical to its input, and its report says
so. On scratch copies of the default route, 98 downsized cells (slow setup
-1.173 ns) were repaired to +0.023 ns with 43 cells added and 61 resized, and
15 removed tree buffers (one fanout violation) with 48 cells added.

4 Repeat on the release flow
----------------------------

Run 023 repeated the proof on the flow of release 1.0 (commit 94571d8, planned
clock trees and the port hold margin) in ``build/eco_proof``. The hold
margins are words of every stage's stamp, so the ECO stage and the GDS were
made with the routed database held old:

.. code-block:: text

   FLOW_HOLD_MARGIN=0 FLOW_HOLD_MARGIN_SRAM=0 make BUILD=build/eco_proof THREADS=4 route
   make BUILD=build/eco_proof THREADS=4 -o build/eco_proof/flow/5_2_route.odb gds

The stage found fast hold failing and repaired it, as its report shows:

.. code-block:: text

   figure                           before      after
   slow hold wns (ns)                0.029      0.268
   fast hold wns (ns)               -0.072      0.050
   cells added                                   163
   cells resized                                  24
   nets rerouted                                 336
   Failing before the repair: fast hold.
   Repaired and rerouted incrementally.

Every check of sign-off that judges the layout was then run on it, and each
passed: lock, design, size, placement, structure, grid, antenna, crossings,
macros, equiv, parasitics, corners, electrical, slack (setup +0.827 ns, hold
+0.058 ns), rtl, clocks, constrained, exceptions, sdc, routing, power, lvs,
ir, gatesim and drc with the extra rules (25 checks), and the two area
goals. The bench's two goals need its figures, so bench, coverage and goals
ran once more on their own and passed (FIR 8 cycles per output, one word per
cycle). The mutants, which read only the RTL, passed in run 022. The record
and rebuilt checks compare with the release's own figures and views, so they
cannot pass on a trial layout and were not run.

5 Not checked
-------------

A repair that changes no cell, and a router stop on a pin without access,
were not met.
