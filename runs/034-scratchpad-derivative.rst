Run 034: the scratchpad derivative on 512 x 32 SRAMs
====================================================

1 Function and testbench
------------------------

The derivative's RTL is the 1.3 RTL with ``sp512/rtl.patch``: 10-bit
pointers and bounds, the 91-bit ring map and the scratchpad banks behind
``alc_sram_512x32`` (``doc/plan.rst`` section 17.2). Synthesis gives 20,220
cells and 407,193 um2 of standard cells with 5,388 registers, against 20,197
cells, 407,541 um2 and 5,374 registers for 1.3.

The model takes the bank depth as a parameter, and ``make model-test`` passes
274 tests at both depths. The released vectors regenerate byte for byte, and
the derivative's vectors (``sp512/cases``) differ in expected output only in
``collide``, ``scratch`` and ``random_0`` to ``random_5``, where a pointer
load takes bit 9, a pointer crosses 511 or wraps at 1,023, or the bounds are
drawn over 1,024 halfwords (``sp512/cases/README.rst``).

The testbench is the locked testbench with ``sp512/tb.patch`` and the tests of
``sp512/alc_sp512_tests.sv``, written from the specification without the
RTL. Its changed expectations are listed with their reasons in
``sp512/README.rst``. ``make sp512-bench`` passes all twelve runs, the ten
locked runs and ``sp_access`` and ``sp_control``:

.. code-block:: text

   testmode   pass    1.86 s
   sp_access  pass    0.60 s
   sp_control pass    1.84 s
   FIGURE sp_bank_halfwords 1024

On a scratch copy of the RTL whose scratchpad address drops bit 9, or whose
pointer keeps bits 8:0, the fill test prints ``FIGURE sp_bank_halfwords 512``
and fails; with the advance taken modulo 512 it prints 511. Thirteen mutants
made by hand in a scratch copy (advance modulo 512, bound compare on 9 bits,
address bit 9 tied low, pointer of 9 bits, pointer load of bits 8:0, two
field offsets moved, upper bounds reset to 511, pointer reset to 512, the
conflict flag dropped, the read dropped when a read and write meet, the
settings reload in or after the ring reset) were each caught by at least one
new test, and one of them (the dropped conflict flag) by no locked run. Sign-off's own mutants are in section 7.

2 Arrangements
--------------

The three arrangements of plan 17.5 were laid out from the same netlist in
the derived outline with the settings of release 1.3 (``make`` with
``FLOW_SETTINGS=flow/trials/sp512_stacked.tcl``, ``sp512_side.tcl`` and
``sp512_split.tcl``), and trial A again with the straps clear of the stacked
pair (``sp512_stacked_grid.tcl``). Each was built twice with the same
figures. The worst setup slack at the slow corner at each stage, with the
parasitics of that stage, and the gcell edges over the adjusted capacity at
the first pass of global route, are listed in the following table.

=========================  =========  ==========  ===========  ========  =======
Trial                      Placed     Trees       Global       Routed    Edges
                                                  route
=========================  =========  ==========  ===========  ========  =======
A, stacked                 +0.067     +0.391      +0.516       +0.299    194
A2, straps clear           +0.063     +0.462      +0.556       +0.537    150
B, side by side            -0.113     +0.358      +0.390       +0.340    6
C, split                   -0.197     +0.248      +0.358       +0.038    21
=========================  =========  ==========  ===========  ========  =======

B and C met timing from the trees on, and A's congestion showed from global
route on. The table of plan 17.5 holds their routed timing by class,
congestion after rerouting and distances. Their own power estimates on the workload were 19.477 mW (A),
19.707 mW (A2), 19.403 mW (B) and 19.311 mW (C). Setup slack with every
capacitance 20% higher was -0.212, +0.137, -0.049 and -0.613 ns, each with
the ECO at the extracted capacitance. Trial A with the level's own settings
(``sp512_stacked_final.tcl``) stopped in the tree stage on a reset net that
the router flagged as at risk from switching neighbours inside the
scratchpad channel.

The floorplan check now takes the arrangement from the settings. For banks
that face the core it asks each bank to turn its pins south, and it fails on
the placed layout with ``u_spad0.u_macro`` turned to FS:

.. code-block:: text

   FAIL  u_spad0.u_macro in FS turns its pins north, away from the core

3 SRAM access energy
--------------------

The sign-off power of the first closing layout was 19.525 mW, with 0.130 mW
for the six SRAMs. The SRAM's Liberty gives its access energy on ``A_CLK``
under conditions on ``A_MEN``, ``A_WEN`` and ``A_REN``, which the power
analysis weighs with each pin's own probability, as if the three were
independent. Counted edge by edge on the workload's netlist simulation
(``scripts/sram_energy.py``, ``make sram-energy``), the four stream SRAMs
take 264 reads and 264 writes in the window and draw 0.951 mW, where the
independent weighing gives 0.069 mW:

.. code-block:: text

   instance                000    101    110  energy_nj  power_mw
   u_ibuf0.u_macro        2058     72     72     4.2808    0.2592
   u_ibuf1.u_macro        2074     64     64     3.8052    0.2304
   u_obuf0.u_macro        2074     64     64     3.8052    0.2304
   u_obuf1.u_macro        2074     64     64     3.8052    0.2304
   counted_mw       0.9505
   independent_mw   0.0688

The script fails on a dump without an enable pin, a missing SRAM, a window
outside the dump or an empty one, a missing dump, a condition it cannot read
and a Liberty without the cell. The same count on the released levels gives
the figures in the following table: the sign-off total, plus the counted
access power, less the independent figure of the same conditions, which is
what the derivative's sign-off adds. (This record first subtracted
sign-off's whole SRAM figure, which also holds the SRAMs' leakage and
input-pin power, and gave 19.70 and 24.50 mW; corrected in run 036.)

================  ==============  =============  ============  ===========  ========
Level             Sign-off power  Counted SRAM   Independent   Corrected    Limit
                                  access power   figure
================  ==============  =============  ============  ===========  ========
1.3, 7.5 ns       18.878 mW       0.951 mW       0.069 mW      19.760 mW    20.0 mW
1.4, 6.25 ns      23.520 mW       1.141 mW       0.083 mW      24.578 mW    24.0 mW
================  ==============  =============  ============  ===========  ========

Release 1.4 therefore exceeds its power limit by about 0.58 mW when the SRAM
accesses are counted, although its sign-off passed. Its figures and views
stand as released, and the excess is listed as open. The derivative's
sign-off configuration adds the power left out, 0.221 mW, to each instance
of the 256 x 32 through ``[power] macro_mw``, and ``make sp512-sram-energy``
fails if that falls short of the count (seen failing at 0.200 mW). The
scratchpad banks are not accessed by the workload.

4 Power of the trees and the placement
--------------------------------------

With the access power added, the first closing layout came to about
20.41 mW. Its clock tree took 0.77 mW more than that of release 1.3 with
the same number of buffers: it was two levels deeper, with 218 leaf
buffers of ``sg13g2_buf_8`` against 95. The attempts are listed in the
following table (own estimate on the workload before the access power,
clock network, setup slack at 1.0 and 1.2 times the capacitance).

====================================  ========  ========  ========  ========
Trial (``flow/trials/``)              Total mW  Clock mW  Setup     Setup
                                                          1.0       1.2
====================================  ========  ========  ========  ========
Reset tree and SRAM clock buffers     19.625    5.497     +0.352    +0.004
of 1.4, density 0.75 (``sp512_tree14``)
SRAM clock buffers only               19.559    5.468     +0.484    +0.303
(``sp512_tree14_sram``)
Neither, density 0.75                 19.404    5.374     +0.386    +0.012
(``sp512_density75``)
Neither, density 0.85                 19.197    5.179     +0.441    +0.069
(``sp512_density85``)
Neither, density 0.95 (the level)     19.073    5.057     +0.355    +0.050
Tree without sg13g2_buf_8             20.935    6.915     +0.299    +0.020
(``sp512_no_buf8``)
Clock wires without the spacing rule  stopped in the ECO on a set or reset net
(``sp512_ndr``)                       flagged as at risk from its neighbours
====================================  ========  ========  ========  ========

The reset tree reshaped the clock tree: without it the tree came out one
level shallower. At 7.5 ns the compute reset keeps its recovery and removal
without the tree (section 7). The placement density was the strongest
lever, because at 65% the placer spreads the registers over the whole band
at a target of 0.75, and the tree's leaves and wires spread with them. A
leaf span of 250 um at density 0.95 saved 0.02 mW and lost the fill margin
(-0.022 ns at 1.2 times), so the span stays 200 um.

5 A port without its buffer
---------------------------

The first sign-off of the level failed ``electrical``:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 74 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_ring_n

At density 0.95 the placer's repair had taken the port buffer of
``rst_ring_n`` into a chain of its own, and repair then hung the first
register of the ring-reset synchronizer on the port. The repair stage now
gives such a port a buffer again (``flow/repair.tcl``). The released levels,
whose ports all meet a buffer, rebuild byte for byte. The same sign-off
failed ``design`` because the bench had 16 runs, above the twelve that
sign-off allows, so the six new tests run as ``sp_access`` and
``sp_control``.

6 Clock trees at three spans
----------------------------

The tree aims of release 1.3 ask the skew to move by less than 0.05 ns with
the leaf span 50 um shorter and longer. Without the SRAM clock buffers of
release 1.4 the closing layout and its neighbours (``sp512_span150.tcl``,
``sp512_span250.tcl``) give the following figures (``signoff run --only
clocks,slack``, typical corner for slew).

==================================  =========  =========  =========
Figure                              150 um     200 um     250 um
==================================  =========  =========  =========
Skew                                0.129 ns   0.138 ns   0.137 ns
Port registers from the mean        0.065 ns   0.081 ns   0.058 ns
Clock slew                          58.3 ps    58.0 ps    56.5 ps
Setup slack, slow corner            +0.306 ns  +0.360 ns  +0.374 ns
==================================  =========  =========  =========

The skew moves by 0.009 and 0.001 ns. Before the repair fix of section 5 the
same spans gave 0.147, 0.135 and 0.186 ns, a move of 0.051 ns towards
250 um, caused by the gated clock of ``u_mul0``'s first stage, whose
registers lay 500 um apart. The realized SRAM offsets are 0.493 to 0.632 ns,
each inside the bounds of plan 17.3.

7 Closing layout
----------------

The closing layout is built by ``make sp512-gds`` with ``flow/sp512.tcl``
from the inputs of commit 15bbd05 and signed off with ``signoff run
signoff/alc_cluster_sp512.toml --record -j 6``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 952 s
           note: survivor 99 (control): alc_regfile.sv:39: u_datapath.u_rf_mul0_b.write_enable stuck at 1 ...
           note: survivor 110 (control): alc_regfile.sv:39: u_datapath.u_rf_mul1_b.write_enable stuck at 1 ...
   PASS  drc          3 of 3 items passed, 989 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alc_cluster_sp512: 30 passed; not applicable: frozen, levels, faults, record

Coverage is 100% of 480 lines and 234 branches. The mutants are caught 30 of
30 (all modules) and 18 of 20 (control logic), with the two equivalent
survivors of release 1.3, listed in ``tb/pending``. The final netlist is
proved equal to the derivative's RTL (``make sp512-equiv-final``), and
four-state and the scan shift of all ten chains pass.

The figures for the chip, release 1.3 against the derivative, are listed in
the following table. Sign-off figures come from the sign-off of each level;
the loop, hold by class, reset, read path, idle power, fill margin and
regions from the project's own reports; power by group from
``scripts/power_table.py`` on each sign-off's instance table. The 1.3 read
and write figures come from an own timing session on its routed layout.

=========================================  ========================  ========================
Figure                                     Release 1.3               Derivative
=========================================  ========================  ========================
Die                                        1204.32 x 933.66 um,      1266.24 x 979.02 um,
                                           1,124,425 um2             1,239,674 um2
Utilization, floorplan / routed            66.4% / 78.3%             65.2% / 76.2%
Region use, routed                         band 74.0%, pocket        band 79.8%, pocket
                                           69.9%, stream channels    52.6%, stream channels
                                           75.6 and 89.2%,           80.1 and 79.2%, north
                                           scratchpad channel        corners 7.0 and 0%
                                           86.8%, north corners
                                           72.1 and 71.0%
Setup slack, slow / fast                   +0.913 / +2.834 ns        +0.360 / +2.766 ns
Hold slack, slow / fast                    +0.314 / +0.080 ns        +0.328 / +0.105 ns
Bypass loop, slow / fast                   +1.028 / +4.964 ns        +0.639 / +4.782 ns
Scratchpad read, slow                      +1.626 ns                 +0.355 ns
Scratchpad write data, slow                +1.282 ns                 +1.301 ns
SRAM clock offsets, slow                   0.370 to 0.574 ns         0.493 to 0.632 ns
Recovery, compute reset, slow / fast       +0.885 / +4.757 ns        +2.102 / +5.258 ns
Removal, compute reset, slow / fast        +1.014 / +0.372 ns        +1.198 / +0.435 ns
Power, workload (sign-off)                 18.878 mW                 19.855 mW
Clock tree buffers                         932, 4.065 mW             1,139, 4.377 mW
Clock gates                                244, 0.611 mW             244, 0.613 mW
Registers                                  5,374, 9.093 mW           5,388, 9.174 mW
Repair and hold buffers                    7,139, 2.562 mW           6,614, 2.396 mW
Logic                                      12,149, 2.416 mW          12,132, 2.283 mW
SRAMs                                      0.130 mW (0.951 mW        1.015 mW, access power
                                           counted per access)       added
Power, idle (own)                          3.371 mW                  3.603 mW
Energy per FIR output                      1.133 nJ                  1.191 nJ
Cells placed, cell area                    25,838, 534,310 um2       25,517, 536,139 um2
Reset tree buffers                         none                      none
Delay cells (hold)                         223                       204
Skew, port registers from the mean         0.171, 0.035 ns           0.138, 0.081 ns
Clock slew                                 64.3 ps                   58.0 ps
Static drop, VDD (sign-off)                0.118%                    0.094% (1.13 mV)
Gcell edges over the adjusted capacity     23                        19
at global route
Fill margin, setup at 1.1 / 1.2            +0.633 / +0.396 ns        +0.255 / +0.050 ns
=========================================  ========================  ========================

Hold by class (``make sp512-hold-report``, fast corner, func) stays at or
above its 1.3 figure in every class: input ports +0.149 ns (1.3: +0.109),
SRAM inputs +0.135 (+0.126), register to register +0.109 (+0.109), scan
shift +0.107 (+0.081), output ports +0.154 (+0.093). The own static drop
report gives 0.16% on VDD and 0.12% on VSS.

8 Not run or open
-----------------

- Release 1.4's power is 24.58 mW when its SRAM accesses are counted, above
  its 24.0 mW limit (section 3, figures corrected in run 036). Release 1.3
  stays below its limit at 19.76 mW. Neither level's sign-off configuration was changed.
- The derivative's power leaves 0.145 mW below its limit, with the access
  power added. Glitch power is not counted.
- The read of the scratchpad keeps +0.355 ns and is the worst path. At 1.2
  times the capacitance the loop keeps +0.050 ns.
- One seed. The arrangements were compared at the settings of release 1.3,
  and the level's own settings were tried on B and, for A, stopped in the
  tree stage.
- Skipped: a lockstep against release 1.1, whose ring map differs; the
  derivative's RTL is proved equal only to its own netlist.
