Run 046: sign-off of release 2.0 from a clean checkout
======================================================

``make signoff`` ran on a clean clone of commit 3f83cb4 beside the locked
files, so that the lock check ran, with ``build`` linked to an empty folder.
It rebuilt release 1.0, the shared sources and the routed and filled
databases of releases 1.8 and 1.9 first, then the ten later levels two at a
time, and exited 0 after 7,628 s: 1,295 s for release 1.0 and the shared
stages, 6,333 s for the later levels.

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
   SIGNOFF OPEN alc_cluster_compact_fill (not signed off): 31 passed; open: drc; not applicable: levels, faults
   SIGNOFF OPEN alc_cluster_eco2 (not signed off): 31 passed; open: drc; not applicable: levels, faults
   signoff-levels: 10 levels, 2 at a time, in 6333 s

The wall time of each later level is listed in the following table (two
levels ran at a time, so each time includes the other's load).

======================  =======  ======================  =======
Level                   Seconds  Level                   Seconds
======================  =======  ======================  =======
1.1 eco1                1,048    1.6 fast_b              1,303
1.2 dense               1,034    1.7 tall                1,286
1.3 lp                  900      1.8 compact             1,237
1.4 fast                978      1.9 compact_fill        1,582
1.5 sp512               1,520    2.0 eco2                1,642
======================  =======  ======================  =======

The open item of releases 1.9 and 2.0 is ``drc`` ``rule/TM2.c`` alone,
TopMetal2 at 0% against its 25% minimum, listed in ``tb/pending`` by the
specification. Release 2.0 passed its record (22 figures equal to those of
run 045: setup +0.26418 ns, hold +0.081655 ns, ``power_mw`` 22.889 mW,
20,161 cells), its frozen check against release 1.9's final DEF of the same
run, lvs, the density deck but ``TM2.c`` (drc 1,092 s), mutants (the two
equivalent survivors of ``tb/pending``) and every own check of
``make eco2-checks``, ``eco2-bench`` included. Static drop is 0.126%
(1.52 mV) on VSS.

Every file of the eleven manifests (``views/1.0``, ``views``, ``views/1.2``
to ``views/2.0``) has the sha256 of the view that the run built. Nothing
failed and nothing was skipped. The own reports of this run equal those of
run 045.
