Run 037: make signoff of release 1.6 from a clean checkout
==========================================================

1 Run
-----

Run 037 cloned commit 8d05918 into an empty folder beside the locked files,
so that the lock check finds them, and ran ``make signoff`` with the default
four threads and six sign-off jobs. The flow rebuilt release 1.0 from
synthesis to its views with its whole sign-off and own checks, then the 1.1
ECO level in ``build/eco1``, the dense macro of 1.2 in ``build/dense``, the
low-power macro of 1.3 in ``build/lp``, the 160 MHz macro of 1.4 in
``build/fast``, the scratchpad derivative of 1.5 in ``build/sp512`` and the
power revision of 1.6 in ``build/fastb``, each with its whole sign-off and
own checks in that order. It took 6,904 s and exited with 0. CI (``.ci/run``
on a clean clone of commit bdc4881, which differs from the release commit
only in documents and run records, with an empty home folder) passed its
fourteen steps, the revision's flow through global placement with its
floorplan check (16 s) among them; the steps took 523 s together.

2 Result
--------

All seven levels ended with SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS alc_cluster: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS alc_cluster_dense: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_lp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_fast: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_sp512: 31 passed; not applicable: frozen, levels, faults

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster_fast_b: 31 passed; not applicable: frozen, levels, faults

The lock check passed at each level (3, 2, 3, 3, 3, 3 and 3 items). Releases
1.0 to 1.4 matched their recorded figures (23 of 23 each), the derivative of
1.5 its 27, and the revision the 23 figures recorded in run 036
(``power_mw`` 23.739 against the limit of 24.0 with 1.062 mW of SRAM access
power added, setup +0.311 ns, hold +0.061 ns); every level matched its
committed views (4 of 4). Each of the seven manifests (``views/1.0``,
``views``, ``views/1.2``, ``views/1.3``, ``views/1.4``, ``views/1.5``,
``views/1.6``) equals the sha256 of the 11 views that the run built, the GDS
among them, and the GDS of 1.4 and 1.6 is byte for byte that of the working
build.

Every own check passed at each level. Those of releases 1.0 to 1.5 gave the
figures of run 035; the fill margin, now among the own checks of 1.4 and
1.5, met its aims there (1.4: +0.043 ns at 1.1 times the capacitance against
at least 0; 1.5: +0.050 ns at 1.2 times against at least 0). The revision's
checks gave the following main lines.

=======================================  ==========================================
Check of the revision                    Result
=======================================  ==========================================
Loop report, slow / fast                 +0.313 / +3.851 ns
Floorplan check and self-test            pass
View check                               425 arcs a corner
Equivalence of the final netlist         equivalent to the RTL of release 1.4
Four-state, scan shift of ten chains     pass
Power estimate, workload / idle          22.797 / 3.824 mW
SRAM count                               1.1406 mW counted, 0.0825 mW independent;
                                         0.177 mW added an instance against
                                         0.1763 mW left out
Reset report, compute reset              recovery +3.619 ns slow, removal +0.612 ns
                                         fast
Fill margin                              +0.073 ns at 1.1 (aim 0), -0.151 ns at 1.2
                                         (aim -0.192)
Pin comparison and its self-test         215 pins, 236 shapes and the size equal to
                                         ``views/1.4``; fails on a moved pin
Arc comparison with release 1.4          211, 172 and 59 of 425 arcs worse by more
                                         than 0.05 ns at slow, typical and fast
=======================================  ==========================================

3 Mutants
---------

Every level gave the mutant figures of run 035; the revision, on the RTL
of release 1.4, caught 30 of 30 (all modules) and 18 of 20 (control logic),
with the two equivalent survivors of releases 1.3 to 1.5 (``write_enable``
stuck at 1 in the write select of entry 12 of ``u_rf_mul0_b`` and entry 19
of ``u_rf_mul1_b``), listed in ``tb/pending``.

4 Not checked
-------------

The revision's RTL is that of release 1.4, so its lockstep against release
1.1 is the one that runs with the checks of release 1.4 (passed, four runs
of 250,000 cycles at 6.25 ns); it has no run of its own. Glitch power is
counted by neither sign-off nor the own estimate. The other open items of
the README stand.
