Run 048: sign-off of release 2.1 from a clean checkout
======================================================

``make signoff`` ran on a clean clone of commit 1db97c7 beside the locked
files, so that the lock check ran, with ``build`` linked to an empty folder.
It rebuilt release 1.0 and the shared stages first, then the eleven later
levels two at a time, and exited 0 after 7,063 s: 978 s for release 1.0 and
the shared stages, 6,085 s for the later levels.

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
   SIGNOFF OPEN alc_cluster_eco3 (not signed off): 31 passed; open: drc; not applicable: levels, faults
   signoff-levels: 11 levels, 2 at a time, in 6085 s

The wall time of each later level is listed in the following table (two
levels ran at a time, so each time includes the other's load).

======================  =======  ======================  =======
Level                   Seconds  Level                   Seconds
======================  =======  ======================  =======
1.1 eco1                897      1.7 tall                1,006
1.2 dense               832      1.8 compact             908
1.3 lp                  945      1.9 compact_fill        1,060
1.4 fast                962      2.0 eco2                1,274
1.5 sp512               1,054    2.1 eco3                1,286
1.6 fast_b              925
======================  =======  ======================  =======

The open item of releases 1.9 to 2.1 is ``drc`` ``rule/TM2.c`` alone,
TopMetal2 at 0% against its 25% minimum, listed in ``tb/pending`` by the
specification. Release 2.1 passed its record (24 of 24 items against run
047: setup +0.24383 ns, hold +0.061766 ns, ``power_mw`` 23.212 mW, 20,302
cells), its frozen check against release 1.9's final DEF of the same run,
the crossings of its new synchronizers, lvs, mutants (the two equivalent
survivors of ``tb/pending``) and every own check of ``make eco3-checks``,
``eco3-bench`` and ``eco3-clear-paths`` included. Release 2.0 passed its
record against run 045 with the changed flow scripts.

Every file of the twelve manifests (``views/1.0``, ``views``, ``views/1.2``
to ``views/2.1``) has the sha256 of the view that the run built. Nothing
failed and nothing was skipped. The own reports of release 2.1 equal those
of run 047.
