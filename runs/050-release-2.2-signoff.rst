Run 050: sign-off of release 2.2 from a clean checkout
======================================================

``make signoff`` ran on a clean clone of commit 20f4e7f beside the locked
files, so that the lock check ran, with ``build`` linked to an empty folder.
It rebuilt release 1.0 and the shared stages first, then the twelve later
levels two at a time, and exited 0 after 6,750 s: 1,003 s for release 1.0
and the shared stages, 5,747 s for the later levels.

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
   SIGNOFF OPEN alc_cluster_eco4 (not signed off): 31 passed; open: drc; not applicable: levels, faults
   signoff-levels: 12 levels, 2 at a time, in 5747 s

The wall time of each later level is listed in the following table (two
levels ran at a time, so each time includes the other's load).

======================  =======  ======================  =======
Level                   Seconds  Level                   Seconds
======================  =======  ======================  =======
1.1 eco1                773      1.7 tall                830
1.2 dense               779      1.8 compact             799
1.3 lp                  942      1.9 compact_fill        879
1.4 fast                972      2.0 eco2                1,052
1.5 sp512               1,029    2.1 eco3                1,132
1.6 fast_b              962      2.2 eco4                1,152
======================  =======  ======================  =======

The open item of releases 1.9 to 2.2 is ``drc`` ``rule/TM2.c`` alone,
TopMetal2 at 0% against its 25% minimum, listed in ``tb/pending`` by the
specification. Release 2.2 passed its record (24 of 24 items against run
049: setup +0.32537 ns, hold +0.070959 ns, ``power_mw`` 22.966 mW, 20,347
cells), its frozen check against release 1.9's final DEF of the same run,
the crossing of its new synchronizer, lvs, mutants (one survivor, the
equivalent write select of entry 12 of ``u_rf_mul0_b`` in ``tb/pending``) and every own check of ``make eco4-checks``,
``eco4-bench`` (``ring_capture`` failing on release 2.1's RTL, every run
passing on release 2.2's) and ``eco4-clear-paths`` included. Release 2.1
passed its record against run 047 with the changed clear-path script.

Every file of the thirteen manifests (``views/1.0``, ``views``,
``views/1.2`` to ``views/2.2``) has the size and sha256 of the view that the
run built. Nothing failed and nothing was skipped. The clear-path report of
release 2.2 equals that of run 049.
