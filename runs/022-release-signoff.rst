Run 022: make signoff from a clean checkout of the release
==========================================================

1 Run
-----

Run 022 cloned commit 193f37a into an empty folder and ran ``make signoff``
there, with no build folder and no link to one. The flow rebuilt the macro
from synthesis through the ECO stage to the merged GDS and the hand-off
views, then ran the whole sign-off with the limits of the frozen outline and
the project's own checks. It took 1,150 s, with other runs beside it on the machine.

2 Result
--------

Sign-off ended with SIGNOFF PASS, 31 checks passed and three not applicable
(frozen, levels, faults). The record check compared 23 figures with
``runs/signoff.csv`` and the rebuilt check compared the four committed views,
and both passed. The lines of the longest checks were:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 809 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster: 31 passed; not applicable: frozen, levels, faults

The ECO stage found nothing to repair and left the route as it was. Every own
check passed: the floorplan check and both self-tests, the routed loop report
(1.165 ns slow, 4.919 ns fast), the timing and hold reports, the static drop,
the equivalence of the final netlist, the view check (425 arcs a corner, four
bad models failing as they must), the four-state runs and the scan shift run
through all ten chains. 103 of the 104 figures of the sign-off report equal
those of ``full5`` (run 021), and the one that differs is the simulator's own
run time. ``make manifest`` on the clean build wrote a manifest identical to
``views/MANIFEST.txt``, so all eleven views rebuilt byte for byte.

The main figures are listed in the following table.

================================  ===================================
Figure                            Run 022
================================  ===================================
Setup slack, func, slow           +0.870 ns
Hold slack, fast                  +0.061 ns
Clock skew clk, slow              0.148 ns
Port registers from the mean      0.069 ns
Clock slew, typical               67 ps
Power, sustained workload         22.98 mW (clock network 5.23)
Static drop, VDD                  0.09% (1.08 mV)
Router and DRC markers            0, 0
Placed cells, cell area           24,222, 526,481 um2
Die                               1295.52 x 1005.48 um (1,302,619 um2)
================================  ===================================

3 Not run
---------

The PDK's density rules are not part of the sign-off. ``make density`` finds
every metal layer below its minimum density, because the block holds no fill
(``doc/integration.rst``, section 11). No chip route was tried against the
abstract.
