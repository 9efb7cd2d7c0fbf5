Run 028: make signoff of release 1.2 from a clean checkout
==========================================================

1 Run
-----

Run 028 cloned commit 9f90ac8 into an empty temporary folder away from the
locked files, linked ``build`` to an empty folder and ran ``make
signoff THREADS=4 SIGNOFF_JOBS=8``. The flow rebuilt release 1.0 from
synthesis to its views, ran its whole sign-off and own checks, rebuilt and
signed off the 1.1 ECO level in ``build/eco1``, and then built the dense
macro from the patched RTL through its views in ``build/dense``, with its
whole sign-off and own checks. It took 3,070 s and exited with 0. CI
(``.ci/run`` on a clean clone of the same commit, with an empty HOME) passed
its seven steps in 275 s, the dense macro's flow through global placement
with its floorplan check among them (15 s).

2 Result
--------

All three levels ended with SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 839 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster: 30 passed; not applicable: lock, frozen, levels, faults

   PASS  frozen       13 of 13 items passed, 112 s
   PASS  drc          3 of 3 items passed, 944 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster_eco1: 31 passed; not applicable: lock, levels, faults

   PASS  drc          3 of 3 items passed, 880 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster_dense: 30 passed; not applicable: lock, frozen, levels, faults

The lock check found no locked files beside that clone and reported itself
not applicable. It was run on its own on a clone of the same commit beside
the locked files (``signoff run ... --only lock`` for each of
the three configurations) and passed 3, 2 and 3 items. The dense macro's
recorded figures are those of run 027.

Releases 1.0 and 1.1 matched their 23 recorded figures and their committed
views, and the ECO level its frozen 1.0 layout and goals. The GDS, views and
routed database of every level are byte for byte those of the working build:
each of the three manifests (``views/1.0``, ``views``, ``views/1.2``) equals
the sha256 of the views that the run built.

Every own check passed at each level. Their main lines are listed in the
following table.

====================================  ==================  ==================  ==================
Check                                 1.0                 1.1 ECO level       1.2 dense
====================================  ==================  ==================  ==================
Loop report, slow / fast              1.165 / 4.919 ns    1.165 / 4.919 ns    1.442 / 4.985 ns
Hold report, slow / fast              0.329 / 0.062 ns    0.329 / 0.062 ns    0.284 / 0.087 ns
Floorplan check and self-test         pass                not run (frozen)    pass
View check, arcs a corner             425                 425                 425
Equivalence with the RTL              equivalent          equivalent          equivalent
Four-state, scan shift                pass                pass                pass
ECO self-test                         n/a                 pass                n/a
====================================  ==================  ==================  ==================

3 Mutants
---------

The mutant figures of the three levels are listed in the following table as
caught, proved equivalent and surviving.

==============  ==================  ==================
Level           All modules (30)    Control logic (20)
==============  ==================  ==================
1.0             30, 1, 0            20, 2, 0
1.1 ECO level   30, 1, 0            20, 2, 0
1.2 dense       30, 1, 0            20, 2, 0
==============  ==================  ==================

A clean-checkout run of commit 470e850 on a slower, busier machine left one
survivor at each of the two levels of that time. At release 1.0 (control
draw) it was ``m3_control_q.destination != DEST_NONE`` stuck at 1 in
``u_datapath.u_mul1.write_request`` (``rtl/alc_mul.sv`` line 252), and at
release 1.1 (all modules) ``move_destination[2]`` stuck at 1 in
``move_destination != DEST_NONE`` (``alc_datapath.sv`` line 374). Both raise
only a write request whose destination is ``DEST_NONE`` (code 0). In
``rtl/alc_crossbar.sv`` a request hits a destination only for codes 1 to 15,
so it is granted nothing, drops nothing and raises no conflict, and the
requests feed nothing but the crossbar. Both mutants are therefore
equivalent to the design and no test can catch them. Sign-off replaces such
a mutant only when its proof ends within about a minute, which that machine
missed. The bench and the RTL stay as they are.

4 Not checked
-------------

The run covers what ``make signoff`` runs. The density rules, the fill
margin of the dense macro, a chip route against either abstract and a run
on another machine were not part of it.
