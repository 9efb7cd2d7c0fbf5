Run 019: make signoff from a clean checkout
===========================================

1 Run
-----

Run 019 cloned commit 7fb3e3c into an empty folder and ran ``make signoff``
there, with no build folder and no link to one. The flow rebuilt the macro
from synthesis to the merged GDS and the hand-off views, then ran the whole
sign-off and the own checks. It was the first whole run with the PDK's extra
DRC rules in the configuration, after they had passed once on their own in run
017.

2 Result
--------

Sign-off ended with SIGNOFF PASS, 31 checks passed and three not
applicable (frozen, levels, faults). The record check passed, so every main
figure lies within 2% of ``runs/signoff.csv``, and the rebuilt views equal the
committed ones. The lines of the longest checks were:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 758 s
   PASS  drc          3 of 3 items passed, 912 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS alc_cluster: 31 passed; not applicable: frozen, levels, faults

The layout was the same as in runs 015 to 018, so the figures were too:
setup slack 0.748 ns (func, slow), hold slack 0.063 ns (fast), no router or
DRC marker, 25,403 placed cells and 529,705 um2 of cell area. The own checks
passed: the routed loop report (1.237 ns slow, 4.929 ns fast), the floorplan
check and both self-tests, the view check, the four-state runs on the RTL and
the synthesized netlist, and the scan shift run through all ten chains.

3 Not run
---------

The density rules were not run, since the block holds no metal fill.
