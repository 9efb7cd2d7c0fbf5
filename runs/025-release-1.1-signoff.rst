Run 025: make signoff of release 1.1 from a clean checkout
==========================================================

1 Run
-----

Run 025 cloned commit b86a73a into an empty folder and ran ``make signoff``
there, with no build folder and no link to one. The flow rebuilt release 1.0
from synthesis to the merged GDS and its views, ran its whole sign-off and
own checks, and then built the patched level: the patched sources, their
synthesis, the ECO of the routed 1.0 database, the post-route ECO stage,
fill, the GDS and the views in ``build/eco1``, its whole sign-off, the
patched testbench on both RTLs, its own checks and the self-test of the ECO
register check. It took 2,247 s.

2 Result
--------

Both levels ended with SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 926 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster: 31 passed; not applicable: frozen, levels, faults

   PASS  frozen       13 of 13 items passed, 104 s
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS alc_cluster_eco1: 32 passed; not applicable: levels, faults

Release 1.0 matched its 23 recorded figures and its four committed views in
``views/1.0/``. The patched level matched the figures of run 024, its four
committed views in ``views/``, its frozen 1.0 layout (0 cells added, removed,
resized or moved, 2 nets rerouted) and the goals on those figures. The
patched testbench failed its run ``testmode`` on the 1.0 RTL and passed all
ten runs on the patched RTL:

.. code-block:: text

   testmode   FAIL    1.34 s  (build/eco1/bench_before/run.testmode.log)
   eco: testmode fails on the 1.0 RTL, as it must; first error:
   ERROR fir_short test mode: outbound bank passed with 24 words issued, the default threshold is not in use
   testmode   pass    0.86 s

Every own check passed at both levels: the routed loop report (1.165 ns slow,
4.919 ns fast), the timing report (func, setup 0.778 ns slow, hold 0.062 ns
fast), the hold report by class, the drop, the equivalence of each final
netlist with its RTL, the view check, the four-state runs and the scan shift
through all ten chains. The floorplan check and both self-tests ran at
release 1.0, and the ECO self-test at the patched level:

.. code-block:: text

   eco-selftest: endpoints that differ before the change: 4
   eco_cone: FAIL register u_reset.ring_started_q is only in the patched netlist
   eco-selftest: the register check fails on both broken databases

``make manifest`` on the clean build gave manifests identical to
``views/1.0/MANIFEST.txt`` and ``views/MANIFEST.txt``, so all eleven views of
each release rebuilt byte for byte. The routed databases, final DEF files and
GDS files of both levels were also identical to those of the working build.

The main figures are listed in the following table.

================================  ===================  ===================
Figure                            Release 1.0          Release 1.1
================================  ===================  ===================
Setup slack, func, slow           +0.870 ns            +0.870 ns
Hold slack, fast                  +0.061 ns            +0.061 ns
Clock skew clk, port registers    0.148, 0.069 ns      0.148, 0.069 ns
Power, sustained workload         22.98 mW             22.98 mW
Static drop, VDD                  0.09% (1.08 mV)      0.09% (1.08 mV)
Router and DRC markers            0, 0                 0, 0
Cells added, removed, resized                          0, 0, 0
Cells moved, nets rerouted                             0, 2
================================  ===================  ===================

3 Not run
---------

The PDK's density rules are not part of the sign-off at either level, and
the macro holds no fill (``doc/integration.rst``, section 11). No chip route
was tried against the abstract. The floorplan check does not run at the
patched level, whose placement the frozen check holds to that of release 1.0.
