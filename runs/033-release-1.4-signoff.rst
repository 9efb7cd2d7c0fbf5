Run 033: make signoff of release 1.4 from a clean checkout
==========================================================

1 Run
-----

Run 033 cloned commit fb85fae into an empty folder beside the locked files,
so that the lock check finds them, and ran ``make signoff`` with the
default four threads and six sign-off jobs. The flow rebuilt release 1.0 from synthesis to its views with its whole sign-off
and own checks, then the 1.1 ECO level in ``build/eco1``, the dense macro of
1.2 in ``build/dense``, the low-power macro of 1.3 in ``build/lp`` and the
160 MHz macro of 1.4 in ``build/fast``, each with its whole sign-off and own
checks in that order. It took 4,523 s and exited with 0. CI (``.ci/run`` on a
clean clone of commit e5f3692, whose build inputs equal those of fb85fae,
with an empty home folder) passed its eleven steps in 339 s, the 160 MHz
macro's bench and lockstep at 6.25 ns (47 s) and its flow through global
placement with its floorplan check (13 s) among them.

2 Result
--------

All five levels ended with SIGNOFF PASS:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster: 31 passed; not applicable: frozen, levels, faults

   SIGNOFF PASS alc_cluster_eco1: 32 passed; not applicable: levels, faults

   SIGNOFF PASS alc_cluster_dense: 31 passed; not applicable: frozen, levels, faults

   SIGNOFF PASS alc_cluster_lp: 31 passed; not applicable: frozen, levels, faults

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster_fast: 31 passed; not applicable: frozen, levels, faults

The lock check passed at each level (3, 2, 3, 3 and 3 items; 97 locked files
unchanged). Releases 1.0 to 1.3 matched their recorded figures (23 of 23
each) and their committed views (4 of 4 each), and the 160 MHz macro the
figures recorded in run 032 (``power_mw`` 23.520 against the goal of 24.0,
``die_area_um2`` 1,124,425 against 1,125,000, ``period_ns`` 6.25, setup
+0.354 ns, hold +0.084 ns). The GDS of every level is byte for byte that of
the working build, and each of the five manifests (``views/1.0``, ``views``,
``views/1.2``, ``views/1.3``, ``views/1.4``) equals the sha256 of the 11
views that the run built.

Every own check passed at each level. Their main lines are listed in the
following table; the loop report is the one of run 031.

=================================  ==============  ==============  ==============  ==============  ==============
Check                              1.0             1.1 ECO level   1.2 dense       1.3 low power   1.4 160 MHz
=================================  ==============  ==============  ==============  ==============  ==============
Loop report, slow / fast ns        1.021 / 4.919   1.021 / 4.919   1.410 / 4.985   1.028 / 4.964   0.389 / 3.845
Floorplan check and self-test      pass            not run         pass            pass            pass
                                                   (frozen)
View check, arcs a corner          425             425             425             425             425
Equivalence with the RTL           equivalent      equivalent      equivalent      equivalent      equivalent
Four-state, scan shift             pass            pass            pass            pass            pass
Power estimate, workload / idle    not run         not run         not run /       18.970 /        23.632 /
mW                                                                 4.737           3.371           4.412
Lockstep against the 1.1 RTL       n/a             n/a             n/a             pass, 7.5 ns    pass, 6.25 ns
Reset report, compute reset        not run         not run         not run         not run         recovery
                                                                                                   +3.553 ns,
                                                                                                   removal
                                                                                                   +0.630 ns
Self-tests (ECO, power, lockstep)  n/a             pass            n/a             pass            pass
=================================  ==============  ==============  ==============  ==============  ==============

3 Mutants
---------

The mutant figures of the five levels are listed in the following table as
caught, proved equivalent and surviving.

==============  ==================  ==================
Level           All modules (30)    Control logic (20)
==============  ==================  ==================
1.0             30, 1, 0            20, 2, 0
1.1 ECO level   30, 1, 0            20, 2, 0
1.2 dense       30, 1, 0            20, 2, 0
1.3 low power   30, 1, 0            18, 1, 2
1.4 160 MHz     30, 1, 0            18, 1, 2
==============  ==================  ==================

The two survivors at the 1.3 and 1.4 levels, which share their RTL, are those
of run 029 (``write_enable`` stuck at 1 in the write select of entry 12 of
``u_rf_mul0_b`` and entry 19 of ``u_rf_mul1_b``), both equivalent to the
design and listed in ``tb/pending``.

4 Not checked
-------------

``make signoff`` does not run the fill margin; it was run on the working
build (``make fast-fill-margin``, run 032). The RTL of 1.3 and 1.4 against
that of 1.1 rests on the lockstep simulation, not on a proof (run 029 section
7). Glitch power is counted by neither sign-off nor the own estimate. The
other open items of the README stand.
