Run 030: make signoff of release 1.3 from a clean checkout
==========================================================

1 Run
-----

Run 030 cloned commit f3931b0 into an empty folder beside the locked files,
so that the lock check finds them, and ran ``make signoff`` with the
default four threads and six sign-off jobs. The flow rebuilt release 1.0 from synthesis to its views with its whole sign-off
and own checks, then the 1.1 ECO level in ``build/eco1``, the dense macro of
1.2 in ``build/dense`` and the low-power macro of 1.3 in ``build/lp``, each
with its whole sign-off and own checks in that order. It took 3,740 s and
exited with 0. CI (``.ci/run`` on a clean clone of the same commit, with an
empty home folder) passed its nine steps in 368 s, the low-power macro's bench
and lockstep (65 s) and its flow through global placement with its floorplan
check (14 s) among them.

2 Result
--------

All four levels ended with SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 944 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster: 31 passed; not applicable: frozen, levels, faults

   PASS  frozen       13 of 13 items passed, 115 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster_eco1: 32 passed; not applicable: levels, faults

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster_dense: 31 passed; not applicable: frozen, levels, faults

   PASS  mutants      2 of 2 items passed, 580 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster_lp: 31 passed; not applicable: frozen, levels, faults

The lock check passed at each level (3, 2, 3 and 3 items). Releases 1.0, 1.1
and 1.2 matched their recorded figures and their committed views, and the
low-power macro the figures recorded in run 029 (``power_mw`` 18.878 against
the goal of 20.0, ``die_area_um2`` 1,124,425 against 1,125,000). The GDS of
every level is byte for byte that of the working build, and each of the four
manifests (``views/1.0``, ``views``, ``views/1.2``, ``views/1.3``) equals the
sha256 of the 11 views that the run built.

Every own check passed at each level. Their main lines are listed in the
following table.

====================================  ================  ================  ================  ================
Check                                 1.0               1.1 ECO level     1.2 dense         1.3 low power
====================================  ================  ================  ================  ================
Loop report, slow / fast              1.165 / 4.919 ns  1.165 / 4.919 ns  1.442 / 4.985 ns  1.534 / 5.075 ns
Hold report, slow / fast              0.329 / 0.062 ns  0.329 / 0.062 ns  0.284 / 0.087 ns  0.314 / 0.081 ns
Floorplan check and self-test         pass              not run (frozen)  pass              pass
View check, arcs a corner             425               425               425               425
Equivalence with the RTL              equivalent        equivalent        equivalent        equivalent
Four-state, scan shift                pass              pass              pass              pass
Power estimate, workload / idle       not run           not run           not run / 4.737   18.970 / 3.371
                                                                          mW                mW
Lockstep against the 1.1 RTL          n/a               n/a               n/a               pass, 1,000,000
                                                                                            cycles
Self-tests (ECO, power, lockstep)     n/a               pass              n/a               pass
====================================  ================  ================  ================  ================

The four-state and scan checks of release 1.0 now ran before the 1.1 level,
and each later level's checks before the next level.

3 Mutants
---------

The mutant figures of the four levels are listed in the following table as
caught, proved equivalent and surviving.

==============  ==================  ==================
Level           All modules (30)    Control logic (20)
==============  ==================  ==================
1.0             30, 1, 0            20, 2, 0
1.1 ECO level   30, 1, 0            20, 2, 0
1.2 dense       30, 1, 0            20, 2, 0
1.3 low power   30, 1, 0            18, 1, 2
==============  ==================  ==================

The two survivors at the low-power level are those of run 029 (``write_enable``
stuck at 1 in the write select of entry 12 of ``u_rf_mul0_b`` and entry 19 of
``u_rf_mul1_b``), both equivalent to the design and listed in ``tb/pending``.

4 Not checked
-------------

The RTL of 1.3 against that of 1.1 rests on the lockstep simulation, not on a
proof (run 029 section 7). Glitch power is counted by neither sign-off nor the
own estimate. The other open items of the README stand.
