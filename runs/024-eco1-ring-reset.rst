Run 024: functional ECO of the ring reset under test_mode
=========================================================

1 Run
-----

Release 1.0 left the settings in use unchanged after a ring reset with
``test_mode`` = 1. Run 024 made the fix as an ECO of the routed 1.0 database
at commit 6c302a2 and recorded the patched level's sign-off figures:

.. code-block:: text

   make eco-bench
   make eco eco-views-update eco-checks THREADS=8
   signoff run signoff/alc_cluster_eco1.toml --record -j 8 --out build/signoff/alc_cluster_eco1

The first line runs the patched testbench on the 1.0 RTL and on the patched
RTL. The second applies ``eco/rtl.patch`` to a copy of the RTL, synthesizes
it, changes the 1.0 database (``flow/eco_patch.tcl``), runs the post-route ECO
stage, fill and the GDS of release 1.0 on the result, writes the views and
runs the project's own checks on them.

2 Testbench
-----------

The new run ``testmode`` loads settings other than the defaults, resets the
ring with ``test_mode`` = 1 and ``scan_en`` = 0 in mid-traffic, and sweeps the
release across five scratchpad reads and the first beat of an inbound bank,
so that one read lies in the cycle that ends at the capture edge and the next
in the cycle that starts at it. It also checks a shift at the first
``clk_ring`` edge, the flags seen by captures at the first four ``clk_ring``
edges, and a compute reset alone with ``test_mode`` = 1 (ports open at the
fifth edge, ten words ignored while closed). On the 1.0 RTL the run fails
with 17 errors and every other run passes. The first error, and the one of
the sweep with the capture edge at the second read, are:

.. code-block:: text

   ERROR fir_short test mode: outbound bank passed with 24 words issued, the default threshold is not in use
   ERROR testmode sweep, capture edge at read 1: read 2 in the cycle that starts at the capture edge moved
         the pointer 3 -> 3, expected 3 -> 4 with the default bounds

The testbench patch also corrects the helper ``clear_of_edges``, which kept a
reset release clear of the falling ``clk_ring`` edges instead of the rising
ones. The 1.0 testbench keeps that fault. With the patched testbench on the
1.0 RTL, the logs of the nine earlier runs equal those of the 1.0 testbench
line for line, except for the path of the file in the closing line, so no
earlier release fell on an edge.

On the patched RTL all ten runs pass, among them:

.. code-block:: text

   testmode: capture edge at read 1 (1.0 cycles after the first read starts), pointers seen 3 3 4 5 6, expected 3 3 4 5 6
   testmode: capture edge at read 1, inbound bank opened 1.0 edges after it, 525 inbound words taken, expected 525
   testmode: capture at clk_ring edge 3 after a ring reset reads overflow 1 divide_by_zero 1 conflict 1
   case scratch          done, test-mode compute reset, 10 words ignored while closed
   BENCH PASS

3 Change
--------

Simulated from the same 4,096 random register states, the 1.0 layout netlist
and the synthesized patched RTL differ at four endpoints: the enable of the
settings clock gate and the three flag registers, whose clear follows the
capture. Of the pin moves that keep within the logic in front of all four, one
gives all of them the patched logic, and the stage made it:

.. code-block:: text

   pin _16724_/B (sg13g2_nand2b_1) moved from net u_reset.u_ring_clk_sync.second_q to net _13430_

The stage then checked that the database has the patched netlist's
registers and clock gates (5,601) and the same logic in front of every endpoint, rerouted the two
nets, and reported the figures in the following table (``reports/eco_patch.txt``,
mode merged with ``constraints/alc_cluster_eco1.sdc``). The post-route ECO
stage of release 1.0 found nothing to repair after it.

==============================  ========  ========
Figure                          Before    After
==============================  ========  ========
Setup WNS, slow                 0.617 ns  0.617 ns
Hold WNS, slow                  0.260 ns  0.260 ns
Setup WNS, fast                 2.412 ns  2.412 ns
Hold WNS, fast                  0.041 ns  0.041 ns
Slew, capacitance, fanout       0, 0, 0   0, 0, 0
Cells added, resized, removed             0, 0, 0
Cells moved                               0
Nets rerouted                             2
Router and antenna violations             0, 0
==============================  ========  ========

The merged mode is pessimistic by design, so its hold slack lies below the
sign-off figure of the same layout.

4 Layout constraints
--------------------

In the layout's merged mode ``test_mode`` is a data input half a period late.
The patched reload puts it in front of the flag registers, and the first trial
showed that path 0.289 ns short at the slow corner, with the post-route ECO
stage adding 57 cells and resizing 26 to mend it. No sign-off mode has that
path, since func holds ``test_mode`` at 0 and shift runs at 40 ns. The
patched level's layout constraints therefore take ``test_mode`` at the clock
edge in merged mode. The sign-off modes use ``constraints/alc_cluster.sdc``
unchanged.

5 Sign-off
----------

The sign-off of the patched level ended with SIGNOFF PASS, 31 checks passed
and three not applicable (levels, faults, and record, which this run wrote).
Its frozen check compared the patched layout with the 1.0 DEF, and its goals
bound the frozen figures:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 115 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  mutants      2 of 2 items passed, 488 s
   PASS  drc          3 of 3 items passed, 1040 s
   SIGNOFF PASS alc_cluster_eco1: 31 passed; not applicable: levels, faults, record

The frozen items ports, pins, pin order, outline, placement, clock trees,
base layers (fill included) and the layers from Via3 to TopMetal1 showed no
change. The frozen figures and the main sign-off figures are listed in the
following table, against release 1.0 (run 022).

================================  ===================  ===================
Figure                            Release 1.0          Release 1.1
================================  ===================  ===================
Cells added, removed, resized                          0, 0, 0
Cells moved                                            0
Nets rerouted                                          2
Setup slack, func, slow           +0.870 ns            +0.870 ns
Hold slack, fast                  +0.061 ns            +0.061 ns
Clock skew clk, port registers    0.148, 0.069 ns      0.148, 0.069 ns
Power, sustained workload         22.98 mW             22.98 mW
Static drop, VDD                  0.09% (1.08 mV)      0.09% (1.08 mV)
Router and DRC markers            0, 0                 0, 0
Coverage, mutants                 100%, 30/30, 20/20   100%, 30/30, 20/20
================================  ===================  ===================

The own checks of the patched level (``make eco-checks``) passed: the routed
loop report (1.165 ns slow, 4.919 ns fast), the timing report (func, setup
0.778 ns slow, hold 0.062 ns fast), the hold report of both modes, the drop,
the equivalence of the final netlist with the patched RTL, the four-state
runs and the scan shift through all ten chains. ``make check-views`` passed on
the views of the patched layout (425 arcs a corner, none optimistic, four bad
models failing as they must).

6 Not run
---------

The floorplan check and its self-test need the placed database of a full
flow, which the patched level does not build, and its placement is frozen to
that of release 1.0. The density rules are not run, as in release 1.0.
