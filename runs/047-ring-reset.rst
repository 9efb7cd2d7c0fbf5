Run 047: two-form ring reset (release 2.1)
==========================================

Release 2.1 (``alc_cluster_eco3``) is release 2.0's RTL and testbench with
the patches of ``eco/ring`` (plan section 23), laid out again with release
1.8's settings in ``build/eco3`` and filled with release 1.9's plan in
``build/eco3_fill`` (``make eco3-stage``). Each layout was signed off with
``signoff run signoff/alc_cluster_eco3.toml -D build=build --record -j 8``
and judged by ``make eco3-checks``. Release 2.0 is its working build of the
same session (``build/eco2_fill``).

1 Fault
-------

The new run ``ring_capture`` with the settings checker, on the RTL of
release 2.0 (``make eco3-bench-before``):

.. code-block:: text

   ERROR ring_capture: reset -1.9 periods from the capture edge, parity 0: old settings in use in the reset, expected new with the capture edge at 149596.875 ns and the reset seen at 149596.875 ns
   ERROR settings: capture of alc_cluster_tb.dut.u_settings.u_settings_check changed 1 -> 0 at 287191.250 ns, last clk rise at 287190.625 ns
   ERROR settings: ring_settings of alc_cluster_tb.dut.u_settings.u_settings_check changed 702bb07cf0804c801a5805 -> 0ffffffffffffff803fe00 at 287191.250 ns, inside the clk cycle from 287190.625 to 287196.875 ns with capture 1
   ERROR settings: flag_clear of alc_cluster_tb.dut.u_settings.u_settings_check changed 111 -> 000 at 287191.250 ns, inside the clk cycle from 287190.625 to 287196.875 ns with capture 1

The ring reset clears the ring's settings register and the toggle
synchronizer at the moment of the fall, so the load of the settings in use,
its data and its flag clears change between edges. The other eleven runs
pass on both RTLs with the checker, because none asserts a ring reset
inside a capture cycle.

2 Clocked reset of release 2.0 through the clears
-------------------------------------------------

``scripts/clear_paths.tcl`` times the clocked compute reset through the
timer's clear-to-output arcs, which sign-off and the flow leave off. On
release 2.0 (``make eco2-clear-paths``, earlier forms of the script that
timed the enables through the clears as well):

.. code-block:: text

   to the SRAM enables              slow   setup      18    -1.415
   to the scratchpad enables        slow   setup       6    -1.114
   to the other SRAM inputs         fast   hold      304     0.842
   rst_n may fall from 0.000 ns after a rising clk edge to 6.090 ns before the next
   rst_ring_n may fall from 0.250 ns after a rising clk edge to 1.821 ns before the next

The clear of the ALU control registers reaches ``A_MEN`` of ``u_spad1``
through the datapath 1.114 ns after the next edge at the slow corner. The
patched RTL gates every ``A_MEN`` with the clocked reset, a plain path that
sign-off times. The final script fails on release 2.0, which has no such
path (``no setup check at the slow corner``).

3 First layouts
---------------

A first layout, with the toggle follower still cleared by the compute reset,
ended with SIGNOFF FAIL on ``port_buffers`` (``rst_n`` meets logic with no
buffer) and ``TM2.c``: setup repair after the clock tree had taken the
buffer of ``rst_n`` off its paths through the test bypass to the SRAM
enables. The testbench of that RTL failed ``reset`` at 7.5 ns, where the
follower's extra capture after a compute reset met a ring update. The
follower then lost its reset, and ``flow/port_buffers.tcl`` checks the
input ports again after the repairs of the tree and global route stages,
for this level only (``port_buffers_late``); release 1.8's layout rebuilt
byte for byte with the new scripts.

.. code-block:: text

   repair: rst_n buffered again
   clock_tree: rst_n buffered again

The second layout passed every sign-off check but ``TM2.c``, but the tree
builder made a deep tree, and the own fill margin missed both aims.

.. code-block:: text

   Clock net "clk": 1585 clock buffers, max level 12, latency 1885.5 - 2008.8 ps
   A limit of about 178 ps leaves room.
   fill-margin: MISS at 1.1 times the capacitance, -0.068 ns against at least 0.0 ns
   x 1.2      slow   setup     -0.289      -3.419        46

Release 2.0's tree from the same settings has 7 levels and 1,099 buffers.
The worst paths were SRAM reads into the outbound prefetch registers and
the inbound fill count into ``sin_ready``, each against a capture clock
that the deep tree moved.

4 Fix
-----

``flow/eco3.tcl`` sets the tree builder's skew limit to 0.18 ns, as its
report suggested. The tree then has 9 levels and 1,199 buffers (latency
1.544 to 1.747 ns before routing), and the ECO stage, which repairs with
every capacitance 20% higher, ends at +0.110 ns where it ended at
-0.187 ns. The figures are listed in the following table.

=====================================  ===========  ===========  ===========
Figure                                 Release 2.0  Limit 0.10   Limit 0.18
=====================================  ===========  ===========  ===========
Clock buffers, levels of ``clk``       1,099, 7     1,585, 12    1,199, 9
Sign-off setup, slow                   +0.264 ns    +0.142 ns    +0.244 ns
Sign-off hold, fast                    +0.082 ns    +0.075 ns    +0.062 ns
Sign-off ``power_mw``                  22.889 mW    23.601 mW    23.212 mW
Own setup, slow, with fill             +0.237 ns    +0.112 ns    +0.235 ns
Fill margin at 1.1 / 1.2 times         +0.075 /     -0.068 /     +0.209 /
                                       -0.092 ns    -0.289 ns    -0.010 ns
Own power / idle                       22.128 /     22.825 /     22.433 /
                                       3.462 mW     3.873 mW     3.607 mW
Skew / port spread, slow (own)         0.400 /      --           0.296 /
                                       0.119 ns                  0.120 ns
=====================================  ===========  ===========  ===========

Synthesis gives 20,308 cells and 5,381 registers (sign-off's figure 20,302,
release 2.0 20,161 and 5,378). The sign-off power is 0.32 mW above release
2.0's, mostly in the clock tree (5.117 mW of sign-off's instance power in
clock buffers and gates, against 4.818 mW in release 2.0).

5 Sign-off and own checks
-------------------------

.. code-block:: text

   FAIL  drc          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF FAIL alc_cluster_eco3 (not signed off): 30 passed; failed: drc; not applicable: levels, faults, record
   figures: synth_cells=20302 power_mw=23.212 setup_slack_ns=0.24383 hold_slack_ns=0.061766 ...

The ``tb/pending`` row for ``TM2.c`` was written after that run. Every
other check passed, the crossings of the new synchronizers among them. The
clear paths of the final layout (``make eco3-clear-paths``):

.. code-block:: text

   to the scratchpad enables                      slow   setup       2     1.947
   to the scratchpad enables                      fast   hold        2     0.833
   to the scratchpad enables, masked              slow   setup       6    -1.367
   to the other scratchpad inputs, second edge    slow   setup     144     5.069
   to the other scratchpad inputs                 fast   hold      144     0.910
   to the stream SRAM inputs                      slow   setup     172    -1.514
   rst_ring_n must fall 0.229 ns or more before a rising clk_ring edge that it stays low over
   rst_n may fall from 0.000 ns after a rising clk edge to 3.200 ns before the next
   rst_ring_n may fall from 0.496 ns after a rising clk edge to 2.804 ns before the next

The stream SRAMs are reported only, because the compute reset empties their
banks. The own checks passed, with recovery +3.418 ns at the slow corner
and removal +0.615 ns at the fast for the 5,182 pins of the clocked form,
the bypass loop +0.524 ns, and every density rule but ``TM2.c`` (Metal2
35.38%). ``make eco3-compare-arcs`` finds 212, 210 and 201 of 425 arcs worse
than release 2.0's by more than 0.05 ns.

The view check first failed on the hold arc of ``ring_capture`` in the slow
model, 23.6 ps below the layout's (-0.0787 against -0.0551 ns). The margin
step of ``scripts/check_liberty.py`` now raises every hold arc of a clock in
which the written model is short; the models of releases 1.9 and 2.0 rebuilt
byte for byte.

6 Not run or open
-----------------

The testbench never makes an SRAM access in the cycles that the enable gate
covers, so the gate itself is shown only by its timed path. The minimum ring
reset, the power-up order, the test-mode windows and the collision of a ring
update with the capture after a compute reset under a ring reset are rules
for the chip that no zero-delay run checks. One placement seed was tried.
