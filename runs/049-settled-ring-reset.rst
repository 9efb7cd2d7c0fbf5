Run 049: ring reset settled before capture (release 2.2)
========================================================

Release 2.2 (``alc_cluster_eco4``) is release 2.1's RTL and testbench with
the patches of ``eco/settle`` (plan section 24), laid out again with release
2.1's settings and constraints in ``build/eco4`` and filled with release
1.9's plan in ``build/eco4_fill`` (``make eco4-stage``, 3 min 43 s from
synthesis to the filled database). The layout was signed off with
``signoff run signoff/alc_cluster_eco4.toml -D build=build --record -j 8``
and judged by ``make eco4-checks``. Release 2.1 is its build of run 047.

1 Fault
-------

The new cases of ``ring_capture`` on the RTL of release 2.1
(``make eco4-bench-before``):

.. code-block:: text

   ring_settle: capture before the ring clear, toggle 0: from the fall of rst_ring_n at 7854.825 ns, rst_n low -0.10 to 20.70, clk_ring edge 8.48, rst_ring_n up 12.70, defaults edge 29.55, capture edge 35.80, clear edge 48.48 ns
   ERROR settings: settings_q of alc_cluster_tb.dut.u_settings.u_settings_check is 0bb70f9f0402ff8000601 at the clk edge at 695915.625 ns, the defaults are due from 695915.625 ns
   ERROR ring_settle: capture before the ring clear, toggle 0: 6 inbound beats taken and sin_ready 0, expected 512 and 0 with the default threshold
   ERROR ring_settle: capture before the ring clear, toggle 1: 259 inbound beats taken and sin_ready 0, expected 512 and 0 with the default threshold
   ERROR ring_settle: compute reset after the ring reset, toggle 0: 6 inbound beats taken and sin_ready 0, expected 512 and 0 with the default threshold

The compute side follows ``rst_ring_n`` through its synchronizer, so two
``clk`` edges after the rise it treats the ring as out of reset. The compute
reset's capture then takes the ring's settings register, which still holds
the old settings until the clocked ring form clears it at the second
``clk_ring`` edge after the fall. With the toggle at 0 that clear makes no
toggle change and the old settings stay; with the toggle at 1 the defaults
come in after the clear, by when 259 beats have been taken. The case with
the capture in the ``clk`` cycle of the clear passes on release 2.1 at zero
delay, because the capture samples the register after the clear. The
earlier 50 ring resets of ``ring_capture`` pass on both RTLs.

2 Fix
-----

``alc_reset`` gets a second ``clk`` synchronizer, of the ring's form
asserted at once, which ends at the second ``clk_ring`` edge after the rise,
after the clocked form has cleared the ring's registers. The compute side
follows the toggle only while both synchronizers show the ring out of reset,
and a load in the meantime takes the defaults. The load of the defaults
after a ring reset stays on the synchronizer of ``rst_ring_n``, so every
count seen at the ports is release 2.1's. Synthesis gives 20,353 cells and
5,383 registers (release 2.1: 20,308 and 5,381).

A check of the plan by reviewers with only the requirements and the plan
(``doc/design_review.rst`` section 14) found no fault in the new
synchronizer, and seven in the rules around it: the shortest resets had no
margin against the synchronizers' windows (DR-98, DR-99), the ring's late
edge counts were missing (DR-101), and four were wording. The shortest
resets now hold for two ``clk`` periods, and the ``clk_ring`` edge that a
short ring reset spans comes 2 ns or more after the fall and before the
rise. ``scripts/clear_paths.tcl`` reports the second margin from the
removal check at the ring synchronizer's first stage, and the new cases
use it (``rst_ring_n`` rises 2.1 ns after that edge or 1.9 ns after the
second ``clk`` edge, whichever is later, and ``rst_n`` stays low for two
periods).

Sign-off's design check takes twelve runs at most, and a first run of the
level with the cases as a thirteenth run failed it (``bench/runs: 13 runs
(at most 12)``), so the cases joined ``ring_capture``.

3 Sign-off and own checks
-------------------------

.. code-block:: text

   OPEN  drc          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: the specification leaves TopMetal2 to the chip, ...]
   SIGNOFF OPEN alc_cluster_eco4 (not signed off): 30 passed; open: drc; not applicable: levels, faults, record
   figures: synth_cells=20347 power_mw=22.966 setup_slack_ns=0.32537 hold_slack_ns=0.070959 ...

Every other check passed, the crossing of the new synchronizer among them.
The clear paths and reset windows of the final layout
(``make eco4-clear-paths``):

.. code-block:: text

   to the scratchpad enables                      slow   setup       2     2.240
   to the scratchpad enables                      fast   hold        2     0.764
   to the other scratchpad inputs, second edge    slow   setup     144     5.164
   to the other scratchpad inputs                 fast   hold      144     0.874
   rst_ring_n must fall 0.160 ns or more before a rising clk_ring edge that it stays low over
   rst_ring_n must rise 0.939 ns or more after that edge
   rst_n may fall from 0.000 ns after a rising clk edge to 2.554 ns before the next
   rst_ring_n may fall from 0.115 ns after a rising clk edge to 3.070 ns before the next

The own checks passed. The figures against release 2.1 are listed in the
following table.

=====================================  ===========  ===========
Figure                                 Release 2.1  Release 2.2
=====================================  ===========  ===========
Sign-off setup, slow                   +0.244 ns    +0.325 ns
Sign-off hold, fast                    +0.062 ns    +0.071 ns
Sign-off ``power_mw``                  23.212 mW    22.966 mW
Static drop                            0.112%       0.087%
Own setup / hold with fill             +0.235 /     +0.296 /
                                       +0.065 ns    +0.071 ns
Fill margin at 1.1 / 1.2 times         +0.209 /     +0.159 /
                                       -0.010 ns    -0.091 ns
Bypass loop, slow                      +0.524 ns    +0.409 ns
Recovery slow / removal fast           +3.418 /     +3.689 /
                                       +0.615 ns    +0.571 ns
Own power / idle                       22.433 /     22.189 /
                                       3.607 mW     3.501 mW
Skew / port spread, slow (own)         0.296 /      0.276 /
                                       0.120 ns     0.119 ns
Metal2 density                         35.38%       35.71%
=====================================  ===========  ===========

``make eco4-compare-arcs`` finds 199, 195 and 194 of 425 arcs worse than
release 2.1's by more than 0.05 ns, all inside their budgets, with the
clock 0.221 ns earlier on the mean.

4 Not run or open
-----------------

The margins of the shortest resets, the late edge counts and the test-mode
windows are rules for the chip that no zero-delay run checks, and the
settings checker skips the cycles that end in a load after a reset, so no
run shows a mix taken at the clear's edge. The other open items of run 047
stand. One placement seed was tried.
