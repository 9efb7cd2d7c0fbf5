==============================================
Thistledown-ALC cluster: release notes, 1.0
==============================================

1 Release
=========

Release 1.0 of ``alc_cluster`` is the signed-off hard macro of one VLIW
arithmetic cluster on IHP SG13G2, for a 7.5 ns compute clock and a 40 ns ring
clock. It is commit 193f37a, tagged ``v1.0``. Its RTL is frozen at commit
a6bb13f, and its layout is that of commit 3c2188d, which builds the clock
trees by plan. ``make signoff`` from a clean checkout of commit 193f37a
(run 022) ended with SIGNOFF PASS, with 31 checks passed and none pending,
matched the figures recorded in ``runs/signoff.csv`` and rebuilt every view
byte for byte.

2 Delivered
===========

The hand-off views are built by ``make views`` and listed with their sizes and
sha256 in ``views/MANIFEST.txt`` (11 files, 165 MB, of which the GDS is 34.0 MB
and the three SPEF files 41.6 MB each). They are listed in the following
table.

==========================================  =============================================
View                                        Contents
==========================================  =============================================
``alc_cluster.gds``                         layout, SRAM cells merged in
``alc_cluster.lef``                         abstract with pins, obstructions, supply pins
``alc_cluster.v``                           final netlist
``alc_cluster_{slow,typ,fast}.lib``         timing models of three corners
``alc_cluster_{slow,typ,fast}.spef``        extracted parasitics of three corners
``alc_cluster.sdc``                         clocks and port budgets of func and shift
``alc_cluster_scan_chains.txt``             order of the ten scan chains
==========================================  =============================================

The abstract and the timing models are also committed in ``views/``, and
sign-off fails when a rebuild differs from them. ``doc/integration.rst`` gives
the pins, clocks, budgets, resets, ring, scan, supply, power, fill and the
models' assumptions for the chip team.

3 Sign-off
==========

The main figures of run 022 are listed in the following table.

================================  ===================================
Figure                            Value
================================  ===================================
Setup slack, func, slow           +0.870 ns
Hold slack, fast                  +0.061 ns
Clock skew, port registers        0.148 ns, within 0.069 ns of the mean
Power, sustained FIR workload     22.98 mW
Static drop                       0.09% (1.08 mV)
DRC with extra rules, LVS         0 markers, clean
Coverage, mutants                 100% lines and branches, 30 of 30, 20 of 20
Die                               1295.52 x 1005.48 um
================================  ===================================

4 Open items
============

No sign-off item is pending. The macro holds no metal fill, so the PDK's
minimum density rules fail on every metal layer, and the chip's fill step
must fill its area. No chip route was tried against the abstract. A ring reset
with ``test_mode`` = 1 does not reload the compute side's default settings.
The hold of the ring link between clusters, and any clock driver weaker than
sg13g2_buf_4, are for the chip to time. The clock skew is sensitive to netlist
changes, and the trees must be judged again after one.
