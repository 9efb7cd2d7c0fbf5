Run 045: clocked compute reset (release 2.0)
============================================

Release 2.0 (``alc_cluster_eco2``) is release 1.9's RTL and testbench with
the patches of ``eco/reset`` (plan section 22), laid out again with release
1.8's settings in ``build/eco2`` and filled with release 1.9's plan in
``build/eco2_fill`` (``make eco2-stage``). Each layout was signed off with
``signoff run signoff/alc_cluster_eco2.toml -D build=build --record -j 8``
and judged by ``make eco2-checks``. Release 1.9 is its working build of the
same session (``build/compact_fill``), which rebuilt through the rewritten
fill stage to the eleven views of ``views/1.9/MANIFEST.txt``, each sha256
equal.

1 Fault
-------

The new run ``spad_reset`` of the patched testbench, with the SRAM input
checker of the project's own runs, on the RTL of release 1.9 (``make
eco2-bench-before``):

.. code-block:: text

   ERROR sram pins: A_DIN of alc_cluster_tb.dut.u_ibuf0.u_macro.u_pin_check changed 6793c5c8 -> 0 at 18242.500 ns, last A_CLK rise at 18240.625 ns
   ERROR sram pins: A_ADDR of alc_cluster_tb.dut.u_spad0.u_macro.u_pin_check changed 51 -> 0 at 19947.500 ns, last A_CLK rise at 19946.875 ns
   ERROR sram pins: A_WEN of alc_cluster_tb.dut.u_spad1.u_macro.u_pin_check changed 1 -> 0 at 19947.500 ns, last A_CLK rise at 19946.875 ns
   98 errors in test spad_reset

Every SRAM input that a cleared register drives changes at the moment
``rst_n`` falls, on the stream SRAMs as on the scratchpads. Every other run
fails the checker too, except ``workload``, which asserts no reset after
power-up. The read-back of all 12,288 halfwords passes on both RTLs, since
the SRAM model samples only at A_CLK edges, so only the checker shows the
fault at zero delay.

2 First layout
--------------

The first patch gave every register but the port flops and the register
files a synchronous reset from the clocked synchronizer, and the register
files the form asserted at once. Synthesis grew to 21,309 cells (sign-off's
figure, 20,162 in release 1.9) and 715,491 um2, which gave 71.07% at the
floorplan in release 1.9's outline. Its sign-off ended with SIGNOFF FAIL:

.. code-block:: text

   FAIL  design       fail bench/inside: 1 places where the bench reaches inside the design: .../alc_cluster_tb.sv:122 bind RM_IHPSG13_1P_256x32_c2_bm_bist
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  drc          fail rule/TM2.c
   FAIL  rebuilt      (no views/2.0 yet)

with setup +0.185 ns, hold +0.064 ns and ``power_mw`` 23.695 mW, and the
floorplan check failed on the utilization target of 70%. The review of the
plan (``doc/design_review.rst`` section 13) showed that the register files,
cleared at once, fed cleared operands to words that still ran (DR-89), and
that the synchronous reset terms fed about 1,990 data inputs through
buffer chains with no planned tree (DR-91).

3 Fix
-----

The registers keep their asynchronous clears, and the clocked synchronizer
drives them instead of the one that ``rst_n`` clears, so the planned reset
tree is rooted at it by query and the clear reaches every register on a
timed path after a ``clk`` edge. Only the ``vliw_stall``, ``sin_ready`` and
``sout_valid`` flops take the form asserted at once, and it gates the valid
bit of the port register. The checker moved into its own file, which the
project's own runs add and sign-off's bench leaves out. The first stage of
the new synchronizer samples ``rst_n``, and the router's repair then kept a
buffer on the port.

.. code-block:: text

   synthesis: cells 20161 (all), flops 5378, clock gates 244, cell area 407485 um2
   check_constraints: u_reset.u_compute_clocked_sync.first_q$_DFF_P_/D timed by the set_max_delay of an asynchronous input
   slow   recovery  u_reset.u_compute_clocked_sync.second_q    5182     3.355     11
   fast   removal   u_reset.u_compute_clocked_sync.second_q    5182     0.670     11
   SIGNOFF FAIL alc_cluster_eco2 (not signed off): 30 passed; failed: drc; not applicable: levels, faults, record

The drc item is ``TM2.c`` alone, whose ``tb/pending`` row was written after
that run had read the list. On the patched RTL every run passes with the
checker (``make eco2-bench-after``).

4 Figures
---------

The second layout against release 1.9 is given in the following table
(sign-off of the second layout, and the own reports with the fill in the
extraction).

=====================================  ===========  ===========  ===========
Figure                                 Release 1.9  First        Second
=====================================  ===========  ===========  ===========
Synthesized cells (sign-off)           20,162       21,309       20,161
Utilization at the floorplan           69.97%       71.07%       69.97%
Sign-off setup, slow                   +0.220 ns    +0.185 ns    +0.264 ns
Sign-off hold, fast                    +0.064 ns    +0.064 ns    +0.082 ns
Sign-off ``power_mw``                  23.066 mW    23.695 mW    22.889 mW
Own setup, slow, with fill             +0.210 ns    --           +0.237 ns
Own hold, fast, with fill              +0.064 ns    --           +0.083 ns
Bypass loop, slow                      +0.476 ns    --           +0.386 ns
Fill margin at 1.1 / 1.2 times         +0.168 /     --           +0.075 /
                                       -0.071 ns                 -0.092 ns
Skew / port spread, slow (own)         0.262 /      --           0.400 /
                                       0.155 ns                  0.119 ns
Own power / idle                       22.282 /     --           22.128 /
                                       3.422 mW                  3.462 mW
Metal2 / lowest other metal            35.45 /      35.03 /      35.66 /
                                       36.61%       36.10%       37.08%
Wire length                            1,398,946    1,480,100    1,358,600
                                       um           um           um
=====================================  ===========  ===========  ===========

``make eco2-compare-arcs`` finds 127, 105 and 88 of 425 arcs worse than
release 1.9's by more than 0.05 ns at the slow, typical and fast corners,
all inside their port budgets. Sign-off's frozen check holds the ports,
pin shapes, pin order and outline to release 1.9's final DEF (4 of 4), and
the clock check gives a port skew of 0.111 ns at the slow corner against
0.138 ns in release 1.8.

5 Not run or open
-----------------

The test-mode assertion rule and the ring reset rule of plan section 10.2
are checked by no run. Skew over every register grew by 0.138 ns, and no
other placement seed or tree setting was tried. The first layout's own
reports were not run after its sign-off.
