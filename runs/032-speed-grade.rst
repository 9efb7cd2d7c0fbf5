Run 032: the low-power macro closed at 160 MHz
==============================================

1 Where 6.25 ns fails on the 1.3 layout
---------------------------------------

The routed layout of release 1.3 (``build/lp``, commit 0bb6d97) was timed
with the project's own scripts, ``scripts/path_classes.tcl`` and
``path_classes.py``, with extracted parasitics at the slow corner and only
the func period of the constraints set to 6.25 ns. It misses 319 endpoints,
worst -0.417 ns, total -37.37 ns, by class from the worst path of each
endpoint as in the following table.

=========================================================  =====  ========  ========
Class                                                      Ends   Worst ns  Total ns
=========================================================  =====  ========  ========
C1 ALU register, crossbar, SRAM write data (``A_DIN``)      4     -0.417    -0.85
C2 Compute reset to the reset pins (recovery)              17     -0.365    -4.06
C3 ALU result, crossbar, register-file entries             284    -0.320    -31.72
C4 ALU destination address, bypass select, operands         7     -0.222    -0.51
C5 ALU operation, result, bypass, operand registers         2     -0.068    -0.10
C6 ALU operation, result, crossbar, file entries, gates     4     -0.050    -0.13
C7 Other (issue word into a multiplier file)                1     -0.014    -0.01
=========================================================  =====  ========  ========

The worst reset path runs from ``u_reset.u_compute_sync.second_q`` through
the test-mode mux and 27 repair buffers and inverters to ``RESET_B`` of
``u_inbound.g_bank[1].address_q``, 5.6 ns from the synchronizer's output:

.. code-block:: text

   0.393    1.811 ^ u_reset.u_compute_sync.second_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.247    2.121 v _18455_/X (sg13g2_mux2_1)
   ...
   0.245    7.444 ^ rebuffer5364/X (sg13g2_buf_2)
           -0.365   slack (VIOLATED)

2 Trial 0: the 1.3 flow at 6.25 ns
----------------------------------

Trial 0 synthesized and laid out the 1.3 RTL with the 1.3 flow and only the
period at 6.25 ns, in a scratch build folder, before any change. Synthesis
gave 20,168 cells and 704,449 um2 against 20,197 cells and 704,472 um2 at
7.5 ns (its own estimate -0.639 ns), so the gain is that of repair at the new
period. The routed layout met 6.25 ns with +0.494 ns at the slow corner and
+0.079 ns of hold at the fast corner, the reset with +0.713 ns of recovery,
through the same chains of repair buffers, and the own power estimate at
6.25 ns was 23.525 mW. This gave the estimates of plan 16.3, which a separate
reviewer then tested (``doc/design_review.rst`` section 7, DR-31 to DR-39).

3 Reset tree
------------

The compute reset net reaches 5,183 reset pins and 182 logic pins (clock-gate
enables, the port window and the settings reload). Its tree is built by
``flow/reset_tree.tcl`` at the start of the repair stage, after the placer
has been kept off the net. Three trials led to the closing tree:

- Trial 1 drove every pin from the tree and left the tree open to repair.
  Repair restructured it for the logic pins' timing: the worst reset path
  ran through 17 cells (recovery +1.527 ns) with four ``sg13g2_buf_1`` in
  series at its end.
- Trial 2 put the logic pins on a branch of their own and kept the tree's
  nets from repair. Recovery rose to +2.867 ns, but repair downsized the
  tree's buffers to ``sg13g2_buf_1`` and ``buf_2``, and the repair stage's
  crosstalk estimate flagged 12 of the tree's nets, which switching
  neighbours could move by up to 0.70 of the supply.
- Trial 3 kept the buffers too, sized by the span of their group (above
  200 um ``sg13g2_buf_16``, above 60 um ``buf_8``, else ``buf_4``). The
  crosstalk flag is gone in every stage. The tree has five levels and 743
  buffers.

The flag now fails any layout step (``tools/log_errors.txt``). Checked on
the stage logs at hand, it marks one net of the repair chains in the 1.3
trial at a span of 300 um (run 029) and nothing in a released level or in
the closing layout, which rebuild byte for byte with the check in place.

The closing layout's reset pins, from ``make fast-reset-report`` (extracted
parasitics), are listed in the following table beside release 1.3 at its own
7.5 ns (``make lp-reset-report``).

=======================================  ==============  ==============
Compute reset pins (5,183)               1.3 at 7.5 ns   1.4 at 6.25 ns
=======================================  ==============  ==============
Recovery, slow corner                    +0.885 ns       +3.553 ns
Recovery, fast corner                    +4.757 ns       +4.962 ns
Removal, slow corner                     +1.014 ns       +1.638 ns
Removal, fast corner                     +0.372 ns       +0.630 ns
Cells on the worst path                  29              10
=======================================  ==============  ==============

Removal stays above the repair's hold margin (0.02 ns) at the fast corner
with the capacitance 10% and 20% higher, where the worst of all hold and
removal checks is +0.088 and +0.090 ns (``make fast-fill-margin``). The
``rst_n`` setup arc of the slow timing model falls from 4.966 to 3.359 ns.

4 SRAM clock offset
-------------------

With trial 3's tree, offset aims of 0.60, 0.75 and 0.90 ns were built with
hold repair run again (commit 885767d, ``flow/trials/fast_sram075.tcl`` and
``fast_sram090.tcl``; the trial files now take the later settings of
``flow/fast.tcl``). The figures are own-script figures at the slow corner
except the hold column.

======  ===============  ======  ======  =============  ============  ======
Aim     Realized offset  Write   Read    SRAM hold,     Delay cells   Worst
ns      ns               ns      ns      fast, min ns   on SRAM pins  ns
======  ===============  ======  ======  =============  ============  ======
0.60    0.56 to 0.59     +0.519  +0.518  +0.128         100           +0.170
0.75    0.40 to 0.84     +0.697  +0.543  +0.125         89            +0.155
0.90    0.39 to 0.85     +0.677  +0.546  +0.143         92            +0.356
======  ===============  ======  ======  =============  ============  ======

The taps do not deliver a larger aim: at 0.75 and 0.90 ns the offsets of the
outbound SRAMs, whose write data sets the write column, came out at 0.39 to
0.41 ns, smaller than at 0.60, and the delay cells on SRAM pins fell by only
8 to 11. The write gain of those trials comes from the smaller offset, as the
linear model of plan 16.5 says, not from removed delay cells. The aim stays
0.60 ns, which every SRAM meets within 0.04 ns.

5 Fill margin and the ECO stage
-------------------------------

Trial 3 met 6.25 ns with +0.170 ns but missed the fill aim: -0.098 ns on one
endpoint with every capacitance 10% higher, a bypass-select path from
``u_alu1.address_q`` to ``u_mul1.operand_a_q[14]`` through chains of
``rebuffer`` inverters from an ``sg13g2_sdfrbpq_1``. The ECO stage now reads
the routed parasitics with the corner scales times ``eco_fill_scale`` (1.1
for this level, 1.0 elsewhere) and repairs the real violations there
(trial 4, commit 885767d):

.. code-block:: text

   ECO of 5_2_route, mode merged, extracted parasitics scaled by corner (slow 1.12 fast 0.88) and by 1.1 for fill
   slow setup wns (ns)              -0.069      0.112
   fast hold wns (ns)                0.023      0.067
   cells added                          22
   cells resized                        10
   nets rerouted                        60

Trial 4 met 6.25 ns with +0.285 ns (own) and +0.089 ns at 1.1 times the
capacitance, and passed sign-off with +0.340 ns and 23.303 mW.

6 Clock trees at three spans
----------------------------

The tree aims of release 1.3 ask the skew to move by less than 0.05 ns with
the leaf span 50 um shorter and longer. Trial 4 at 150, 200, 250 and 300 um
gave a sign-off skew of 0.230, 0.174, 0.155 and 0.239 ns (``signoff run
--only clocks,slack``), so 200 um missed the aim by 6 ps towards 150 um. The
clock trace of the 150 um tree (``make clock-trace``) shows the cause:
``u_spad0.u_macro`` hung on ``clkbuf_4_6__f_clk``, an ``sg13g2_buf_8`` that
also drives the branch to the scratchpad's word gate, and its clock wire
detours round the pair (732 um routed for 156 um direct, slew 152 ps), so
the 38 registers below that gate arrived last, 0.15 ns after the mean.
The 200 um tree has the same pattern at ``u_spad1.u_macro``.

The tree stage now hangs each SRAM on a buffer of its own
(``cts_sram_buffer`` ``sg13g2_buf_8``, placed beside the tap), and the tap
choice adds the buffer's estimated 0.15 ns to the tap's arrival
(``cts_sram_buffer_delay``). The closing layout and its neighbours give the
following figures (sign-off, typical corner for slew).

==================================  =========  =========  =========
Figure                              150 um     200 um     250 um
==================================  =========  =========  =========
Skew                                0.142 ns   0.155 ns   0.173 ns
Port registers from the mean        0.045 ns   0.052 ns   0.049 ns
Clock slew                          64.1 ps    64.7 ps    64.6 ps
Setup slack, slow corner            +0.313 ns  +0.354 ns  +0.234 ns
Power                               23.68 mW   23.52 mW   23.16 mW
==================================  =========  =========  =========

The skew moves by 0.013 and 0.018 ns. The realized SRAM offsets are 0.46 to
0.69 ns at 200 um.

7 Closing layout
----------------

The closing layout is built by ``make fast-gds`` with ``flow/fast.tcl`` at
commit b036fd4 and signed off with ``signoff run
signoff/alc_cluster_fast.toml --record -j 6``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 287 s
   PASS  power        4 of 4 items passed, 368 s
   PASS  mutants      2 of 2 items passed, 665 s
           note: survivor 99 (control): alc_regfile.sv:39: u_datapath.u_rf_mul0_b.write_enable stuck at 1 ...
           note: survivor 110 (control): alc_regfile.sv:39: u_datapath.u_rf_mul1_b.write_enable stuck at 1 ...
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alc_cluster_fast: 30 passed; not applicable: frozen, levels, faults, record

The classes of section 1 on the closing layout, each with its gain beside the
estimate of plan 16.3, are listed in the following table (own scripts, slow
corner, worst of each class).

=====================================  ========  ========  ========  ===================
Class                                  1.3       1.4       Gain      Estimate
=====================================  ========  ========  ========  ===================
C1 SRAM write data                     -0.417    +0.279    +0.70     +0.91 (F1)
C2 Compute reset (recovery)            -0.365    +3.553    +3.92     +3.9 (F1 and F2)
C3 File entries                        -0.320    +0.451    +0.77     +0.94 (F1)
C4 Bypass select                       -0.222    +0.607    +0.83     +0.80 (F1)
C5 ALU operation into operands         -0.068    +0.481    +0.55     +0.87 (F1)
C6 ALU operation into files or gates   -0.050    +0.433    +0.48     +0.63 (F1)
C7 Other                               -0.014    +0.524    +0.54     not estimated
=====================================  ========  ========  ========  ===================

Each fix's own share, measured between trials: F1 (repair at 6.25 ns) took
the worst path from -0.417 to +0.494 ns in trial 0; F2 (reset tree) took
recovery from +0.713 to +3.553 ns; F3 kept the offset at 0.60 ns (section
4); the ECO at 1.1 times capacitance took the slack at that scale from -0.098
to +0.089 ns (section 5); the SRAM clock buffers took the skew's move with
span from 0.056 to 0.018 ns (section 6). C1, C3, C5 and C6 gained less than
trial 0 had, since each layout's repair ends a little differently; every
class keeps at least 0.27 ns.

Each trial was judged after its trees as well as routed, since a whole
layout takes under a minute. The classes after the trees (``4_1_cts``,
parasitics estimated from the placement, propagated clocks, slow corner) are
listed in the following table for the 1.3 layout at 6.25 ns, trial 0 and the
closing layout.

=====================================  ========  ========  ========
Class, worst after the trees           1.3       Trial 0   Closing
=====================================  ========  ========  ========
C1 SRAM write data                     +0.025    +0.670    +0.259
C2 Compute reset (recovery)            +0.061    +0.675    +3.557
C3 File entries                        -0.112    +0.918    +0.689
C4 Bypass select                       +0.127    +0.900    +1.101
C5 ALU operation into operands         +0.394    +0.826    +0.781
C6 ALU operation into files or gates   +0.155    +0.776    +0.600
C7 Other                               -0.076    +0.638    +0.582
=====================================  ========  ========  ========

The tree stage reads 0.2 to 0.5 ns more than the routed layout on the file
writes and the bypass select (C3, C4), whose wires cross the die, so the
routed figures decided each trial. The SRAM write class of the closing layout is
0.41 ns below trial 0's after the trees and 0.22 ns below it routed; its
worst path runs from ``u_alu0.destination_q`` through the crossbar to
``u_obuf1.u_macro/A_DIN[11]``.

The figures for the chip, 1.3 at 7.5 ns against the new level at 6.25 ns,
are listed in the following table. Sign-off figures come from the sign-off
runs of each level; the loop, hold by class, idle power and fill margin from
the project's own reports; power by group from ``scripts/power_table.py`` on
each sign-off's instance table.

========================================  ======================  ======================
Figure                                    1.3 (7.5 ns)            1.4 (6.25 ns)
========================================  ======================  ======================
Setup slack, slow / fast corner           +0.913 / +2.834 ns      +0.354 / +1.610 ns
Hold slack, slow / fast corner            +0.314 / +0.080 ns      +0.342 / +0.084 ns
Bypass loop, slow / fast (run 031)        +1.028 / +4.964 ns      +0.389 / +3.845 ns
Recovery / removal, compute reset         +0.885 / +0.372 ns      +3.553 / +0.630 ns
Power, workload                           18.878 mW               23.520 mW
Clock tree buffers                        932 cells, 4.065 mW     982 cells, 5.494 mW
Clock gates                               244, 0.611 mW           244, 0.738 mW
Registers                                 5,374, 9.093 mW         5,374, 10.969 mW
Repair and hold buffers                   7,139, 2.562 mW         6,999, 3.317 mW
Logic                                     12,149, 2.416 mW        12,315, 2.846 mW
SRAMs                                     0.130 mW                0.156 mW
Idle power (own)                          3.371 mW                4.412 mW
Energy per FIR output                     1.133 nJ                1.176 nJ
Cells placed, cell area                   25,838, 534,310 um2     25,914, 549,640 um2
Delay cells (hold)                        223                     229
Reset tree buffers                        none                    743
Skew, port registers from the mean        0.171, 0.035 ns         0.155, 0.052 ns
Clock slew                                64.3 ps                 64.7 ps
Static drop, VDD                          0.118% (1.42 mV)        0.104% (1.25 mV)
Fill margin, setup at 1.0 / 1.1 / 1.2     +0.833 / +0.633 /       +0.279 / +0.043 /
                                          +0.396 ns               -0.192 ns
========================================  ======================  ======================

The power is 1.2 times that of 1.3 for the gates, registers and SRAMs, as
the clock ratio gives. The clock tree came out one level deeper (eight
levels against seven) and takes 0.62 mW over that ratio, and the repair of
the shorter cycle 0.24 mW. The limit of 24.0 mW leaves 0.48 mW. Hold by class
(``make fast-hold-report``, fast corner, func) stays above its 1.3 figure in
every class: input ports +0.122 ns (1.3: +0.109), scan shift +0.086 (+0.081),
register to register +0.119 (+0.109), SRAM inputs +0.166 (+0.126), output
ports +0.160 (+0.093).

8 Not run or open
-----------------

- At 1.2 times the capacitance the setup slack is -0.192 ns on five
  endpoints (SRAM write data and the bypass select); the fill aim of the
  level (1.1 times) is met with +0.043 ns. The chip's fill must add less than
  about 15% to the line capacitance.
- The loop runs with +0.389 ns at the slow corner, and the early bypass
  select of plan 16.3 stays a reserve that was not built.
- One seed and one placement density; the span trials at 150 and 250 um and
  the offset trials ran with the same seed.
- The own power estimate of the closing layout is 23.632 mW against
  sign-off's 23.520 mW; glitch power is not counted in either.
