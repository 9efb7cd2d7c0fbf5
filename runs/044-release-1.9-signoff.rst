Run 044: make signoff of release 1.9 from a clean checkout
==========================================================

1 Run
-----

Run 044 cloned commit c78d645 into an empty folder beside the locked files,
so that the lock check finds them, and ran ``make signoff`` with the default
four threads, six sign-off jobs and two levels at a time. The flow rebuilt
release 1.0 with its whole sign-off and own checks, built the sources that
several levels share and release 1.8's routed database (990 s for these),
and then ran the nine later levels two at a time in release order, each in
a make of its own without parallel jobs. It took 6,419 s and exited with
0. The levels took the times in the following table (each with its layout,
views, sign-off and own checks); run one after another they would have
taken about 9,760 s.

==============================  ======
Level                           s
==============================  ======
1.1 ``eco-signoff``             1,009
1.2 ``dense-signoff``           963
1.3 ``lp-signoff``              1,141
1.4 ``fast-signoff``            1,146
1.5 ``sp512-signoff``           1,152
1.6 ``fastb-signoff``           1,099
1.7 ``tall-signoff``            1,074
1.8 ``compact-signoff``         1,011
1.9 ``filled-signoff``          1,162
Levels side by side, wall time  5,429
==============================  ======

CI (``.ci/run`` on a clean clone of c78d645 with an empty home folder, run
beside this run) passed its seventeen steps; the new step, the compact
layout routed and filled with its density figures and the frozen
comparison and its self-test, took 270 s, and the steps took 858 s
together.

2 Result
--------

Releases 1.0 to 1.8 ended with SIGNOFF PASS and release 1.9 with SIGNOFF
OPEN, its one open item the density of TopMetal2 that ``tb/pending`` lists
by the specification:

.. code-block:: text

   SIGNOFF PASS alc_cluster: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS alc_cluster_dense: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_lp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_fast: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_sp512: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_fast_b: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_tall: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_compact: 31 passed; not applicable: frozen, levels, faults

   OPEN  drc          3 of 4 items passed, 764 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN alc_cluster_compact_fill (not signed off): 31 passed; open: drc;
         not applicable: levels, faults

Every level matched its recorded figures (23 of 23 items, 27 for release
1.5, 24 for releases 1.7 to 1.9), the filled level the rows of run 043.
Each of the ten manifests (``views/1.0``, ``views``, ``views/1.2`` to
``views/1.9``) equals the sha256 of the 11 views that the run built, and
release 1.9's GDS equals the working build's byte for byte.

The own checks passed at every level. For release 1.9: the frozen
comparison (602,252 lines equal, 139,020 fill shapes in the filled DEF
alone) and its self-test, capacitance by class (4.37% in all, 3.47% on the
clock nets), the hold bound (+0.064 ns fast) and setup bound (+0.198 ns
slow), timing with the fill (+0.210 ns setup slow, +0.064 ns hold fast),
the loop report, static drop, equivalence of the final netlist with the
RTL, four-state, scan shift of all ten chains, view check, power estimate
22.282 mW with its self-test, idle 3.422 mW, SRAM count, reset report, fill
margin (+0.168 and -0.071 ns at 1.1 and 1.2 times), arcs against views/1.8,
density (one rule open, ``TM2.c``) and clock spread (skew 0.262 ns, port
spread 0.155 ns, against 0.246 and 0.135 ns on release 1.8).
