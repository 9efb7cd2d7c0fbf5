Run 039: make signoff of release 1.7 from a clean checkout
==========================================================

1 Run
-----

Run 039 cloned commit e65fc5a into an empty folder beside the locked files,
so that the lock check finds them, and ran ``make signoff`` with the default
four threads and six sign-off jobs. The flow rebuilt releases 1.0 to 1.6 as
in run 037 and then the tall derivative of 1.7 in ``build/tall``, each with
its whole sign-off and own checks in that order. It took 8,178 s and exited
with 0. CI (``.ci/run`` on a clean clone of e65fc5a with an empty home
folder, run beside this run) passed its fifteen steps, the derivative's flow
through global placement with its floorplan check (14 s) among them; the
steps took 571 s together.

2 Result
--------

All eight levels ended with SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS alc_cluster: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS alc_cluster_dense: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_lp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_fast: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_sp512: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_fast_b: 31 passed; not applicable: frozen, levels, faults

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS alc_cluster_tall: 31 passed; not applicable: frozen, levels, faults

The lock check passed at each level (3, 2, 3, 3, 3, 3, 3 and 3 items).
Releases 1.0 to 1.6 matched their recorded figures (23 of 23 each, 27 for
release 1.5), and the derivative the 24 figures recorded in run 038
(``power_mw`` 23.385 against the limit of 24.0 with 1.062 mW of SRAM access
power added, ``die_aspect`` 1.3017, setup +0.374 ns, hold +0.088 ns); every
level matched its committed views (4 of 4). Each of the eight manifests
(``views/1.0``, ``views``, ``views/1.2`` to ``views/1.7``) equals the sha256
of the 11 views that the run built, the GDS among them, and the GDS of 1.7
is byte for byte that of the working build.

Every own check passed at each level; those of releases 1.0 to 1.6 gave the
figures of run 037, and the floorplan check, now with the macro grid, pins
beside SRAMs and pins on tracks, passed on every level. The derivative's
checks gave the following main lines.

=======================================  ==========================================
Check of the derivative                  Result
=======================================  ==========================================
Loop report, slow / fast                 +0.409 / +3.905 ns
Floorplan check and self-tests           pass; fails on ``sin_valid`` on the south
                                         edge, ``sin_data[0]`` beside the inbound
                                         pair and a strap moved by 0.48 um
View check                               425 arcs a corner
Equivalence of the final netlist         equivalent to the RTL of release 1.6
Four-state, scan shift of ten chains     pass
Power estimate, workload / idle          22.440 / 3.630 mW
SRAM count                               1.1406 mW counted, 0.0825 mW independent;
                                         0.177 mW added an instance against
                                         0.1763 mW left out
Reset report, compute reset              recovery +3.798 ns slow, removal +0.551 ns
                                         fast
Fill margin                              +0.188 ns at 1.1 (aim 0), -0.016 ns at 1.2
                                         (aim -0.192)
Arc comparison with release 1.6          182, 155 and 90 of 425 arcs worse by more
                                         than 0.05 ns at slow, typical and fast
=======================================  ==========================================

3 Mutants
---------

Every level gave the mutant figures of run 037; the derivative, on the RTL
of release 1.6, caught 30 of 30 (all modules) and 18 of 20 (control logic),
with the two equivalent survivors of releases 1.3 to 1.6, listed in
``tb/pending``.

4 Not checked
-------------

The derivative's RTL is that of release 1.6 (and 1.4), whose lockstep
against release 1.1 runs with the checks of release 1.4; it has no run of
its own. Glitch power is counted by neither sign-off nor the own estimate.
The port registers' spread of 0.112 ns at the slow corner stays above its
aim of 0.1 ns (run 038). The other open items of the README stand.
