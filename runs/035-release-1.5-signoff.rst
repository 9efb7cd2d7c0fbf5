Run 035: make signoff of release 1.5 from a clean checkout
==========================================================

1 Run
-----

Run 035 cloned commit a3b42e3 into an empty folder beside the locked files,
so that the lock check finds them, and ran ``make signoff`` with the default
four threads and six sign-off jobs. The flow rebuilt release 1.0 from
synthesis to its views with its whole sign-off and own checks, then the 1.1
ECO level in ``build/eco1``, the dense macro of 1.2 in ``build/dense``, the
low-power macro of 1.3 in ``build/lp``, the 160 MHz macro of 1.4 in
``build/fast`` and the scratchpad derivative of 1.5 in ``build/sp512``, each
with its whole sign-off and own checks in that order. It took 6,151 s and
exited with 0. CI (``.ci/run`` on a clean clone of the same commit, with an
empty home folder) passed its thirteen steps in 511 s, the derivative's bench
(110 s) and its flow through global placement with its floorplan check
(15 s) among them.

2 Result
--------

All six levels ended with SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS alc_cluster: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS alc_cluster_dense: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_lp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alc_cluster_fast: 31 passed; not applicable: frozen, levels, faults

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS alc_cluster_sp512: 31 passed; not applicable: frozen, levels, faults

The lock check passed at each level (3, 2, 3, 3, 3 and 3 items). Releases
1.0 to 1.4 matched their recorded figures (23 of 23 each) and their
committed views (4 of 4 each), and the derivative the figures recorded in
run 034 (27 of 27: ``power_mw`` 19.855 against the goal of 20.0,
``die_area_um2`` 1,239,674 against 1,241,000, ``macro_area_um2`` 357,394
against 357,300, ``scratchpad_halfwords_per_bank`` 1,024 against 1,024,
setup +0.360 ns, hold +0.105 ns). The GDS of every level is byte for byte
that of the working build, and each of the six manifests (``views/1.0``,
``views``, ``views/1.2``, ``views/1.3``, ``views/1.4``, ``views/1.5``)
equals the sha256 of the 11 views that the run built.

Every own check passed at each level. Their main lines are listed in the
following table.

=================================  ============  ============  ============  ============  ============  ============
Check                              1.0           1.1 ECO       1.2 dense     1.3 low       1.4 160 MHz   1.5
                                                 level                       power                       derivative
=================================  ============  ============  ============  ============  ============  ============
Loop report, slow / fast ns        1.021 /       1.021 /       1.410 /       1.028 /       0.389 /       0.639 /
                                   4.919         4.919         4.985         4.964         3.845         4.782
Floorplan check and self-test      pass          not run       pass          pass          pass          pass
                                                 (frozen)
View check, arcs a corner          425           425           425           425           425           425
Equivalence with the RTL           equivalent    equivalent    equivalent    equivalent    equivalent    equivalent
Four-state, scan shift             pass          pass          pass          pass          pass          pass
Power estimate, workload / idle    not run       not run       not run /     18.970 /      23.632 /      19.073 /
mW                                                             4.737         3.371         4.412         3.603
SRAM access power, counted /       not run       not run       not run       0.951 /       1.141 /       0.951 /
independent mW                                                               0.069         0.083         0.069
Lockstep against the 1.1 RTL       n/a           n/a           n/a           pass, 7.5 ns  pass,         not run
                                                                                           6.25 ns
Reset report, compute reset,       not run       not run       not run       not run       +3.553 /      +2.102 /
recovery slow / removal fast ns                                                            +0.630        +0.435
=================================  ============  ============  ============  ============  ============  ============

The derivative's SRAM count also confirmed that its sign-off adds at least
the access power left out (0.221 mW an instance against 0.2204 mW).

3 Mutants
---------

The mutant figures of the six levels are listed in the following table as
caught, proved equivalent and surviving.

==============  ==================  ==================
Level           All modules (30)    Control logic (20)
==============  ==================  ==================
1.0             30, 1, 0            20, 2, 0
1.1 ECO level   30, 1, 0            20, 2, 0
1.2 dense       30, 1, 0            20, 2, 0
1.3 low power   30, 1, 0            18, 1, 2
1.4 160 MHz     30, 1, 0            18, 1, 2
1.5 derivative  30, 1, 0            18, 1, 2
==============  ==================  ==================

The two survivors at the 1.3, 1.4 and 1.5 levels are those of run 029
(``write_enable`` stuck at 1 in the write select of entry 12 of
``u_rf_mul0_b`` and entry 19 of ``u_rf_mul1_b``), both equivalent to the
design and listed in ``tb/pending``.

4 Not checked
-------------

``make signoff`` does not run the fill margin; it was run on the working
build (``make sp512-fill-margin``, run 034: +0.255 and +0.050 ns at 1.1 and
1.2 times the capacitance). The derivative has no lockstep run, because its
ring map differs from that of release 1.1. The SRAM access count shows
release 1.4 at about 24.58 mW (corrected in run 036), above its 24.0 mW limit, although its
sign-off passed (run 034 section 3). Glitch power is counted by neither
sign-off nor the own estimate. The other open items of the README stand.
