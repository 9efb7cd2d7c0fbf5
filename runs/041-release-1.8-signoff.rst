Run 041: make signoff of release 1.8 from a clean checkout
==========================================================

1 Run
-----

Run 041 cloned commit ba1272a into an empty folder beside the locked files,
so that the lock check finds them, and ran ``make signoff`` with the default
four threads, six sign-off jobs and two levels at a time. The flow rebuilt
release 1.0 with its whole sign-off and own checks (777 s), built the
sources that several levels share, and then ran the eight later levels two
at a time in release order, each in a make of its own without parallel
jobs. It took 4,577 s and exited with 0. The levels took the times in the
following table (each with its layout, views, sign-off and own checks); run
one after another they would have taken about 8,260 s.

==============================  ======
Level                           s
==============================  ======
1.1 ``eco-signoff``             804
1.2 ``dense-signoff``           802
1.3 ``lp-signoff``              891
1.4 ``fast-signoff``            946
1.5 ``sp512-signoff``           1,150
1.6 ``fastb-signoff``           956
1.7 ``tall-signoff``            974
1.8 ``compact-signoff``         957
Levels side by side, wall time  3,800
==============================  ======

CI (``.ci/run`` on a clean clone of ba1272a with an empty home folder, run
beside this run) passed its sixteen steps, the revision's flow through
global placement with its floorplan check (14 s) among them; the steps took
477 s together.

2 Result
--------

All nine levels ended with SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS alc_cluster: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS alc_cluster_dense: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_lp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_fast: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_sp512: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_fast_b: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_tall: 31 passed; not applicable: frozen, levels, faults

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS alc_cluster_compact: 31 passed; not applicable: frozen, levels, faults
   figures: power_mw=23.066 setup_slack_ns=0.21969 hold_slack_ns=0.063731 die_area_um2=1.0686e+06
            die_aspect=1.2984

The lock check passed at each level (3, 2, 3, 3, 3, 3, 3, 3 and 3 items).
Releases 1.0 to 1.7 matched their recorded figures (23 of 23 each, 27 for
release 1.5, 24 for release 1.7), and the revision the rows recorded in
run 040 (``power_mw`` 23.066 against the limit of 24.0 with 1.062 mW of SRAM
access power added, ``die_aspect`` 1.2984, setup +0.220 ns, hold
+0.064 ns); every level matched its committed views (4 of 4). Each of the
nine manifests (``views/1.0``, ``views``, ``views/1.2`` to ``views/1.8``)
equals the sha256 of the 11 views that the run built, the GDS among them,
and the GDS of 1.8 is byte for byte that of the working build.

Every own check passed at each level; those of releases 1.0 to 1.7 gave the
figures of run 039. The revision's checks gave the following main lines.

=======================================  ==========================================
Check of the revision                    Result
=======================================  ==========================================
Loop report, slow / fast                 +0.532 / +3.910 ns
Floorplan check and self-tests           pass; fails on ``sin_valid`` on the west
                                         edge and on a strap 28.40 um beside the
                                         inbound pair's open end
View check                               425 arcs a corner
Equivalence of the final netlist         equivalent to the RTL of release 1.6
Four-state, scan shift of ten chains     pass
Power estimate, workload / idle          22.118 / 3.388 mW
SRAM count                               1.1406 mW counted, 0.0825 mW independent;
                                         0.177 mW added an instance against
                                         0.1763 mW left out
Reset report, compute reset              recovery +3.798 ns slow, removal +0.559 ns
                                         fast
Static drop (own, activity 0.2)          0.23% VDD, 0.16% VSS
Fill margin                              +0.188 ns at 1.1 (aim 0), +0.020 ns at 1.2
                                         (aim -0.192)
Arc comparison with release 1.6          192, 174 and 157 of 425 arcs worse by more
                                         than 0.05 ns at slow, typical and fast
=======================================  ==========================================

3 Mutants
---------

Every level gave the mutant figures of run 039; the revision, on the RTL of
release 1.6, caught 30 of 30 (all modules) and 18 of 20 (control logic),
with the two equivalent survivors of releases 1.3 to 1.7, listed in
``tb/pending``.

4 Not checked
-------------

The revision's RTL is that of release 1.6 (and 1.4), whose lockstep
against release 1.1 runs with the checks of release 1.4; it has no run of
its own. Glitch power is counted by neither sign-off nor the own estimate.
The port registers' spread of 0.138 ns at the slow corner and the skew's
move of 0.068 ns with span stay above their aims of 0.1 and 0.05 ns
(run 040). The other open items of the README stand.
