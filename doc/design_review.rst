==========================================
Thistledown-ALC cluster: design review
==========================================

1 Scope
=======

The findings below are faults of the architecture plan, found against the
requirements and the plan alone before any design work. Each is a concrete
case that broke the plan, with its severity, the fix now in ``doc/plan.rst``
and ``doc/interface.rst``, and the testbench run or report that covers it.
Section 3 lists four further cases of the plan, section 4 a fault of the
RTL of release 1.0, section 5 the faults found in the plan of the dense
derivative (``doc/plan.rst`` section 14) before its first layout, section
6 those found in the plan of the power recovery (``doc/plan.rst`` section 15),
and section 7 those found in the plan of the 160 MHz level (``doc/plan.rst``
section 16).
No finding relaxes a requirement.

2 Findings on the plan
======================

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Scratchpad reads in words 10 to 12, word 11 writes ``OUT`` with no outbound space, so cycle 12 freezes and the read of word 11 lands in the data register early: word 12 moves T[11] and T[11] is moved twice
     - high
     - Data registers and bank selects load only in executed cycles, frozen cycles issue no cluster-side SRAM access, and the held SRAM output is taken in the next executed cycle (plan 6.1, 7)
     - ``test=flow`` (case backtoback, freezes from output back-pressure and inbound starvation at every offset), compared word by word with the model
   * - DR-2
     - A registered ``sout_ready`` either sends a beat twice or halves the rate
     - medium
     - ``sout_ready`` drives the load enable of the output register, the one input without a port flop, with 4.3 ns before derate (interface 4)
     - stream checker in every run, ``test=flow`` back-pressure, ``test=workload`` at one beat a cycle, port budget in timing sign-off
   * - DR-3
     - A sibling cluster's stall empties the queue; in the empty cycle the multiplier advances and its result collides with an ALU write
     - medium
     - No valid word in the issue register is a freeze cause, and the pipeline advances only in executed cycles (plan 7)
     - ``test=flow`` (case fir_short with a one-cycle gap at each of the 16 positions of the FIR period), no conflict flag
   * - DR-4
     - Threshold 64 with a 50-word frame never passes the bank; thresholds changed in mid-stream drop or repeat words; 0 and 257 to 511 are unreachable
     - medium
     - Thresholds coded as value less one (1 to 256), latched per bank at fill start; frame lengths are settings, the last bank of a frame passes with the remainder, an odd last outbound halfword is padded with zero (plan 6.2, 6.3)
     - ``test=frames`` (frames_100, frames_101, thresholds_1, thresholds_256, midupdate, threshold updates in a live stream)
   * - DR-5
     - After two updates a compute reset alone runs on defaults while the ring reads back the second settings, and a ring reset acts differently after odd and even update counts
     - medium
     - Settings in use follow the ring's register, with captures after each domain's reset ends; the update-to-use and clear-to-read-back latencies are stated (plan 8.3, 10.2)
     - ``test=reset`` (each reset alone after an odd and an even number of updates), ``test=ring`` (clear then capture 1, 2 and 3 ring cycles later)
   * - DR-6
     - At depth 12 a write to entry 13 is bypassed to the next word although the file reads zero; likewise a write that loses the port
     - medium
     - The bypass also requires an address below ``RF_DEPTH`` and that the ALU wins the write port, both from registered fields (plan 5.2)
     - ``test=collide`` (out-of-range write read at k+1 and k+2, each priority pair); model tests at depths 12 and 20
   * - DR-7
     - A channel register driving A_ADDR misses the SRAM's 0.97 ns (slow) and 0.40 ns (fast) hold by about 0.7 ns and 0.3 ns on 432 pins
     - medium
     - The SRAM clocks are planned early by an offset, and delay cells repair the rest (up to about two per pin) within the cell budget (plan 11.3)
     - hold at both corners after the clock tree and at sign-off, with the SRAM pins reported; cell count before and after the repair in ``runs/``
   * - DR-8
     - SRAM read time stated as 5.1 ns
     - low
     - 5.20 ns from Liberty, 5.46 ns derated, leaving about 1.1 ns for select and setup (plan 11.3)
     - slow-corner setup of the SRAM data register paths in timing sign-off
   * - DR-9
     - Depth raised from 16 to 20 to approach the cell estimate adds 640 flops the FIR does not use
     - not adopted
     - The depth is the requirements' own sizing parameter, to be set from the measured count; every entry is addressable and serves kernels other than the FIR (plan 11.1)
     - trial synthesis at two depths in ``runs/``, the workload at the chosen depth

3 Further cases
===============

A second reading of the plan raised the cases in the following table. Each
held for the plan as first written, and the specification settles each one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - The last pop of an inbound bank returns the bank at once; a freeze in the next cycle lets the stream side write the SRAM before the stream word register has taken the word
     - high
     - The bank returns only at the end of the executed cycle that loads its last popped word into the stream word register (plan 6.2)
     - ``test=flow`` (backtoback and fir_short with inbound hand-overs under back-pressure)
   * - DR-11
     - Registered ring inputs add one hidden stage per cluster, so a chain of four clusters holds settings displaced by one to three bits
     - medium
     - The ring inputs act directly on the ring registers at the sampling edge, and ``ring_out`` is the last shift-register flop (plan 8.2, interface 5)
     - ``test=ring`` (chain alignment through an upstream shift register in the testbench)
   * - DR-12
     - A frame length changed in mid-frame strands words or splits the frame, and so does a ring reset that loads the defaults
     - medium
     - Each frame latches its length with its first word (inbound) or halfword (outbound) and keeps it until the frame ends (plan 6.2, 6.3)
     - ``test=frames`` (midupdate), ``test=reset`` (ring reset in mid-traffic)
   * - DR-13
     - The capture after a compute reset samples a ring update in progress (threshold code 7 to 8 read as 15), and a bank latches the wrong threshold
     - medium
     - The ports stay closed until four cycles after that capture, so the toggle recaptures a colliding update before any bank latches a threshold (plan 10.2)
     - ``test=reset`` (update on the capture edge ends up in use); the glitch itself cannot appear in zero-delay simulation

4 Findings after release 1.0
============================

One fault of the RTL of release 1.0 is listed in the following table. It lay
outside func and shift mode, and release 1.1 corrects it by a metal-only ECO
(plan 13.1).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - With ``test_mode`` = 1 a ring reset alone leaves the settings in use unchanged, because the bypassed reset sets ``ring_started_q`` before the output of ``u_ring_clk_sync`` rises, so a test program starts from the old bounds and thresholds
     - medium
     - The reload reads the compute domain's ring reset after the bypass, and the defaults are in use from the first ``clk`` edge after ``rst_ring_n`` rises (plan 10.2)
     - ``test=testmode`` in the patched testbench (fails on the 1.0 RTL), sign-off level ``alc_cluster_eco1``

5 Findings on the plan of the dense derivative
==============================================

The plan of the dense derivative was reviewed against the requirements
before its first layout, with the cases in the following table. The fixes are
in ``doc/plan.rst`` section 14 and ``flow/dense.tcl``, and the trials that
cover them are recorded in ``runs/027-dense-floorplan.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - The track table takes the routed 1.0 wires as the demand, although the band must shed about 30,000 um2 of cells into the north corners (about 700 more wires across their feet, 76 to 80% of their usable tracks), and it counts tracks that the strap via stacks take (about nine Metal2 and nine Metal4 tracks under each strap, 215 instead of 234 usable Metal2 tracks over the pocket)
     - high
     - Capacity counted without the strap columns, demand measured on every trial with ``scripts/cut_demand.py``, congestion judged at global route by the picture of the gcell edges over capacity (plan 14.3)
     - Run 027, trials 1 to 4 and the closing layout (cut lines and congestion)
   * - DR-16
     - The plan expects the bypass loop to shorten and the setup slack not to fall, although register-file entries that move into a north corner lie 220 to 500 um from their read muxes on one-cycle paths
     - medium
     - No expectation in the plan; the loop report at both corners and the worst paths are measured on each trial before the floorplan is taken (plan 14.7)
     - Run 027 (slack and loop report of every judged trial)
   * - DR-17
     - With sg13g2_buf_8 and buf_16 taps alone the tap rule can take leaf nets, which arrive near the mean, so the SRAM clock loses its early offset and each SRAM input needs about 0.5 ns more hold delay at the slow corner (one more delay cell per pin, 2,350 um2 a pair); the plan judges SRAM hold at the fast corner only
     - high
     - SRAM clocks hang only on nets above the leaves (``cts_sram_tap_leaves``), with the detour round the pair counted in the reach (``cts_sram_detour``, 600 um) and at most one SRAM a net (``cts_sram_per_tap``); the offset of each SRAM is recorded, and SRAM input hold is judged at both corners (plan 14.6, 14.7)
     - Run 027 (offsets 0.48 to 0.51 ns in the closing layout), sign-off slack at both corners, hold report by class
   * - DR-18
     - The acceptance of the trees asks only that skew moves by less than 0.05 ns between spans, which a uniformly bad tree passes; the only measured tree with the new tap rule (run 026) has port registers 0.133 ns from the mean, above the 0.1 ns aim
     - medium
     - The plan's aims are limits at each of the three spans: clock slew at most 150 ps and port registers within 0.1 ns of the mean, besides the spread of skew (plan 14.6)
     - Run 027 (three spans, sign-off clocks)
   * - DR-19
     - The drop figures leave out the free ends: a VDD rail running 99.56 um past its last strap drops about 2.6 mV with its stack, the last strap about 2.3 mV, and the Metal5 stripes reach about 95 um past their last strap
     - low
     - Straps moved so that no rail ends far beyond its last strap and no strap stands beside the end of an SRAM pair (``pdn_tm1_offset`` 39.12 um, rails at most 85.44 um and Metal5 stripes at most 89.12 um past their last strap), figures derived again (plan 14.5)
     - Sign-off ir and the own IR-drop report of the closing layout
   * - DR-20
     - Levelled at 72.7% the band still ends near 74%, the channels start at 77% before the hold cells of their SRAM inputs, and global placement sees the band at 77% of its rows, above the 0.75 target
     - medium
     - Use of every region measured after repair, trees and hold on each trial (``scripts/region_use.py``); a partial blockage that capped the channels at 80% was tried and emptied them (trial 3), so the channels keep their wrapper registers and are judged by the detailed route (plan 14.2)
     - Run 027 (region tables of trials 1, 3 and 4)
   * - DR-21
     - The read budget of about 1.1 ns for the select and setup treats the early SRAM clock as a loss, and the derivative changes each SRAM's offset
     - low
     - Read paths gain each SRAM's offset and input paths lose it, so both budgets follow the recorded offset of each SRAM (plan 14.7)
     - Sign-off slack of the closing layout, offsets in run 027
   * - DR-22
     - The die of 240 rows is given as 1,129,428 um2; it is 1,128,978 um2
     - low
     - Figure corrected (plan 14.1)
     - Plan 14.1

6 Findings on the plan of the power recovery
============================================

The plan of the power recovery (``doc/plan.rst`` section 15) was reviewed
against the requirements and the RTL of release 1.1 with the cases in the
following table. The plan was corrected before the RTL change was committed;
the runs that cover each fix are in ``runs/029-power-recovery.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - The 2.6 mW of the entry data hold came from the 1.2 activity with each entry's data-input transitions set to its output's, which also silenced the write-data nets that now drive the AND gates; a written entry's input goes from zero to the value and back, and the Liberty energy of 20 fJ a transition bounds the data-pin share at about 1.6 mW. Realistic saving about 1.4 mW, which puts the plan near 20.1 mW
     - high
     - Estimate restated as a range (plan 15.3), reserves named in order, and the lever judged only by the power measured from the workload run on the new netlist
     - Run 029, trial 1 (sign-off power of the first layout and the table by register)
   * - DR-24
     - The file data hold (then L3) saves nothing: the crossbar already drives zero on a file that no source targets, so the AND with the write enable differs only in stall cycles, in which the result registers hold; it also put a gate on the divider file paths
     - high
     - Lever dropped; the multiplier ``a`` files, where the saving is real, need an entry hold and stand as a reserve (plan 15.3)
     - Plan 15.3; the RTL has no file hold
   * - DR-25
     - The equivalence of the new RTL with the 1.1 RTL cannot close with registers paired pin for pin: the data inputs of about 1,700 entries differ as functions, and the 193 newly gated bits differ at their clocks; a list of every such register would prove nothing
     - medium
     - The comparison holds ``scan_en`` low and reads the kit's clock gates as load enables, and the record names that weaker claim; registers that still differ are named with their reason (plan 15.6)
     - Run 029, RTL equivalence
   * - DR-26
     - 80 bits lose their hold mux and become direct paths between leaves of different gates (last indices from the addresses, frame lengths and thresholds from the settings), of the kind of the worst 1.2 register hold path (+0.070 ns)
     - medium
     - Hold cells budgeted in area (plan 15.5, 15.7); hold judged by class at the fast corner in func and shift
     - Run 029 (hold report by class of the closing layout), sign-off slack
   * - DR-27
     - The area counts the AND gates alone (13,499 um2): the clock gates, the buffers of 80 select nets of 17 loads, the hold cells and the removed hold muxes are missing, and most of it lands in the central band (81.5% full in 1.0, +3.2 points there)
     - medium
     - Area restated with all parts (plan 15.7); region use and congestion measured at global placement and global route
     - Run 029 (region table, gcell edges over capacity)
   * - DR-28
     - The acceptance named an estimate that could reuse the 1.2 activity mapped by name, which repeats DR-23; the table and script behind the 1.2 split were not in the project
     - low
     - Each lever judged by the sign-off power of the layout and the project's own estimate from activity simulated on that netlist; ``scripts/power_table.py`` makes the table (plan 15.2, 15.7)
     - Run 029
   * - DR-29
     - A mutant that drops an AND or an enable term repeated in the register's own condition is equivalent and survives; the bar of 85% of 30 tolerates four survivors; an own assertion beside the bench contradicts the unchanged bench
     - low
     - The load condition stands only in the gate enable, so dropping a term changes function; mutants that drop a data hold are listed with their reason; no assertion is added (plan 15.4, 15.6)
     - Sign-off mutants of the new level
   * - DR-30
     - The port registers were 0.084 ns from the mean in 1.2 against the 0.1 ns aim, and 193 sinks (65 of them inbound registers that take ``sin_valid``) move onto 18 new gated leaves
     - low
     - Port-register spread and skew measured at the three leaf spans (plan 15.5)
     - Sign-off clocks of the closing layout and of both neighbouring spans

7 Findings on the plan of the 160 MHz level
===========================================

The plan of the 160 MHz level (``doc/plan.rst`` section 16) was reviewed
against the requirements, the locked limits of the level and trial 0 of run
032 with the cases in the following table. The plan was corrected before the
first change to the constraints or the flow; the runs that cover each fix are
in ``runs/032-speed-grade.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-31
     - The bench's runs, the power workload among them, take ``+period_ns`` from the first clock of the design description, which still says 7.5 ns; ``power_mw`` would then come from 7.5 ns activity (about 18.9 mW, window 3,832 to 20,345 ns) and pass 24.0 mW without measuring 160 MHz
     - high
     - The level's design description sets ``clk`` to 6.25 ns (period and target), so every sign-off run gets ``+period_ns=6.25``; the own power estimate, idle power and lockstep take the same period (plan 16.6)
     - Sign-off power window of the level (3,856 ns onwards, not 3,832)
   * - DR-32
     - The constraints fix ``clk`` at 7.5 ns for every level; with the period halved into the scan budget, the scan ports get 3.125 ns in func where the common configuration asks 3.75 ns; the reset and crossing bounds shrink without a reason
     - high
     - The constraints take the period from a variable that the level's own file sets, and each level names its constraints in the sign-off configuration; the scan ports keep 3.75 ns in func, where they reach no register; the reset and crossing bounds stay one ``clk`` period, since each synchronizer samples within one cycle (plan 16.2, 16.6)
     - Sign-off sdc and slack of the level; releases 1.0 to 1.3 rebuilt and signed off by ``make signoff``
   * - DR-33
     - The offset derivation leaves out the hold cells on the SRAM inputs: the worst write path of trial 0 runs through a 0.71 ns delay cell, and 84 delay cells drive SRAM pins, so a larger offset might raise write and read slack together
     - medium
     - Offset aims of 0.60, 0.75 and 0.90 ns built with hold repair run again, and the realized offsets, worst write, worst read, hold at both corners and delay cells on SRAM pins compared (plan 16.5)
     - Run 032, offset trials
   * - DR-34
     - The tree plan names only reset pins, while the net also reaches 182 logic pins (clock-gate enables ``enable || !reset_n``, window and reload logic), whose paths are timed into the gate latches; a top-down split gives about 1,600 buffers, not 750
     - medium
     - Reset pins take the tree, logic pins a branch of their own that repair may buffer; the tree's nets and buffers are kept from repair; groups are formed from the pins up, ``ceil(n / 8)`` a level (plan 16.4)
     - Run 032 (tree count, reset report at both corners, setup and hold of every gate enable in the timing report)
   * - DR-35
     - Trial 0 meets recovery without a tree (+0.71 ns), and the tree cuts about 3 ns of insertion off the removal slack; keeping the sign of the 1.3 removal figure is no margin
     - low
     - Removal must keep at least the hold margin of repair (0.02 ns, 0.08 ns at port registers) at the fast corner, also with 10% and 20% more capacitance; the tree stays because it bounds the insertion that the chip sees at ``rst_n`` (plan 16.4)
     - Reset report of the level; fill margin
   * - DR-36
     - The fill margin aim of the level is a 10% capacitance rise, while the earlier levels are reported at 10% and 20%; 1.3 lost 0.44 ns at 20%
     - medium
     - Both scales are reported; the aim is setup of at least zero at 10%, and a miss at 20% is listed for the chip's fill (plan 16.6)
     - ``make fill-margin`` on the level
   * - DR-37
     - The power margin is thin and its derivation wrong: trial 0 estimates 23.525 mW against 24.0 mW, and F1 costs 0.76 mW above 1.2 times the 1.3 estimate (18.970 mW), not 0.6 mW; the 1.2 nJ is the limit, 1.3 draws 1.13 nJ
     - medium
     - Cost restated, margin of 0.48 mW stated, and every change judged by the power of its layout at 6.25 ns (plan 16.3)
     - Own power estimate of each trial and sign-off power of the level
   * - DR-38
     - Trial 0 and the class table have no run record, and synthesis at 6.25 ns gives the 7.5 ns netlist within 23 um2 (worst -0.639 ns), so F1's gain is repair's alone
     - low
     - Run 032 records trial 0 with its synthesis figures; F1 is stated as repair at the new period (plan 16.3)
     - Run 032
   * - DR-39
     - At 6.25 ns the bench's ``clk`` and ``clk_ring`` edges come 0.175 ns apart (0.45 ns at 7.5 ns); harmless in a zero-delay simulation, a race in one with delays
     - low
     - Every simulation of the level (RTL, netlist, power, lockstep) is zero-delay, which the plan states; the reset and test-mode arcs at the ports stand in the timing models
     - Lockstep and power runs at 6.25 ns; view check of the level


8 Findings on the plan of the scratchpad derivative
===================================================

The plan of the scratchpad derivative (``doc/plan.rst`` section 17 and
``doc/interface.rst`` section 7) was reviewed against the requirements, the
locked limits of the level, the derivative's RTL and model, and the trial
layouts of run 034 with the cases in the following table. The plan was
corrected before the flow settings of the level were fixed; the runs that
cover each fix are in ``runs/034-scratchpad-derivative.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-40
     - The power estimate's upper case (19.26 mW) plus the stream SRAMs' access energy that the analysis leaves out (about +0.88 mW) gives 20.1 to 20.2 mW, above the 20.0 mW limit; the only way to add it in sign-off is a power per macro cell, added to each of its instances, which the plan did not state
     - high
     - The access power left out is counted edge by edge (``make sram-energy``) and added per stream SRAM instance in the level's sign-off configuration (0.221 mW, checked against the count); the tree options and the placement density are judged by the power of each layout, and a miss is listed with its best figure (plan 17.8, 17.9)
     - Run 034, power trials; sign-off power of the level; ``sp512-sram-energy``
   * - DR-41
     - The read path was said to need every data register bit next to its pins, about 218 um from each bank; in arrangement B the far bank's pin lies 233 to 375 um from its bit, and the 1.3 rule of 1.5 ps a micrometre predicts a negative slack where +0.36 ns is measured
     - medium
     - The read budget of the chosen layout is stated from its own session: far-pin distance, slack of each bit, and slack at 1.1 and 1.2 times the capacitance (plan 17.3)
     - Run 034, read path table; ``make sp512-fill-margin``
   * - DR-42
     - The offset window came from the 1.3 layout; in the derivative the worst write path is ``u_obuf0`` write data, so the shared upper bound falls from 1.39 to about 1.04 ns, and an aim of 0.60 ns was realized as low as 0.47 ns in the trials
     - medium
     - The window is derived again on the chosen layout, and every realized SRAM offset is checked to lie in it (plan 17.3, 17.10)
     - Run 034, offset table; clock tree stage log
   * - DR-43
     - Trial A kept the straps of release 1.2 at 20.8 and 12.6 um beside the ends of the stacked pair, which section 14.5 rules out, so its congestion could be the straps' and not the arrangement's
     - medium
     - Trial A is repeated with the straps at least 30 um beside the pair; its congestion stays (133 gcell edges over the adjusted capacity, against 152) and its timing improves, and B is chosen on the loop, the congestion and the power (plan 17.5)
     - Run 034, trial A2
   * - DR-44
     - The trial settings of A and C sourced the level's settings, which later took the reset tree and the SRAM clock buffers, so the trials could not be rebuilt, and B had no trial file
     - medium
     - Each trial file sets the options of release 1.3 itself, and B has its own; the three trials rebuild to the figures of their first runs
     - Run 034, trials A, B and C built twice
   * - DR-45
     - The grid section claimed four straps over each bank and shorter free rail ends; bank 1 lies under five VSS straps, VSS rails run 97.36 um past their last strap, and the north-west corner's VDD rails are fed at one strap only
     - low
     - Section 17.7 corrected, and the drop aim set from 97 um free ends
     - Own static drop report and sign-off ir check
   * - DR-46
     - The outline was said to be rounded down in width because 2,577 sites would break the die bound; 2,577 and 2,578 sites pass it, and the core area was misprinted
     - low
     - The width is rounded down to the site grid as in release 1.2, and the figures corrected (plan 17.4)
     - Floorplan stage log
   * - DR-47
     - The acceptance list left out the goals ``fir_cycles_per_output`` and ``vliw_words_per_cycle``, the offset check, the read slack at 1.2 times the capacitance and the drop aim
     - low
     - Added (plan 17.10)
     - Sign-off goals; run 034
   * - DR-48
     - The read path was said to become the worst path of the level; in trial A the worst path is a reset to clock-gate enable path and in trial B a stream SRAM's write data
     - low
     - The measured ranking is stated (plan 17.3)
     - Run 034
   * - DR-49
     - After a compute reset both pointers are 0, so a program whose bounds lie in the upper half (512 to 1,023) walks halfwords 0 to 511 before it reaches its window
     - low
     - The program changes of section 17.2 say that a program reloads its pointers after a compute reset
     - ``sp_reset`` (pointer 0 after the reset, then a load)
   * - DR-50
     - ``doc/interface.rst`` section 7 pointed to a map in its section 5, which holds none
     - low
     - The reference names ``doc/plan.rst`` sections 8.1 and 17.2
     - None needed
   * - DR-51
     - The bench patch named in sections 17.1 and 17.10 did not exist when the plan was read
     - low
     - ``sp512/tb.patch`` and ``sp512/alc_sp512_tests.sv`` written from the specification, with the changed expectations listed in ``sp512/README.rst``
     - ``make sp512-bench``; sign-off bench of the level
   * - DR-52
     - The congestion of trial A was placed at the channel's west mouth; the densest column lies 21 to 29 um inside the channel, beside a strap, and 45% of the entries run along the band's top near both ends of the pair
     - low
     - Described as measured, and trial A2 moves the straps (DR-43)
     - Run 034, trial A2

9 Findings on the plan of the power revision
============================================

The plan of the power revision of the 160 MHz macro (``doc/plan.rst``
section 18) was reviewed against the requirements, the locked limits of the
level, release 1.4's figures and the trial layouts of run 036 with the cases
in the following table. The plan was corrected before the level's settings
(``flow/fast_b.tcl``) were written; the runs that cover each fix are in
``runs/036-power-revision.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-53
     - The lever set first planned (a tree of ``sg13g2_buf_2`` and ``buf_4`` only) put a ring port register 0.136 ns from its clock's mean at a span of 200 um and moved the skew by 0.095 ns between 200 and 250 um, both outside the tree aims of release 1.4, and the plan did not say so
     - high
     - The taken set keeps ``sg13g2_buf_8`` in the tree (no ``buf_16``) at a span of 150 um, which meets both aims in sign-off at 100, 150 and 200 um; the first set is listed with its misses and its power (plan 18.4)
     - Run 036, sign-off clock figures at three spans
   * - DR-54
     - The first set's clock arrived 0.43 ns later at the slow corner than release 1.4's, so the ``vliw_word`` hold arcs grew by up to 0.26 ns at the fast corner, and a chip closed against the 1.4 arcs could fail hold
     - high
     - The taken set keeps the mean arrival near release 1.4's; every arc of the three models is compared with release 1.4's (``scripts/compare_arcs.py``), and the arcs that move by more than 0.05 ns are listed for the chip (plan 18.6)
     - Run 036 arc table; integration notes section 20
   * - DR-55
     - The plan said the reset tree and the clock tree do not move each other, but the reset buffers shape the clock tree's clusters (run 034), and recovery and removal are measured against the clock arrivals that the new tree changes; the first set lost 0.045 ns of recovery and removal with no cause stated
     - high
     - Both interactions are stated, the recovery and removal of the closing layout stand beside release 1.4's with the cause of any drop, and removal at 1.1 and 1.2 times the capacitance is read from the fill reports (plan 18.5)
     - ``make fastb-reset-report``; ``make fastb-fill-margin``
   * - DR-56
     - The lever table gave the density lever as costing nothing, though alone it broke setup (-0.043 ns, -0.511 ns at 1.2 times), gave fill figures as changes rather than slack, and counted the margin as a separate lever although it only closes the smaller tree; savings of 0.07 mW lay within the spread of neighbouring trials
     - medium
     - The table gives the routed slack at 1.0, 1.1 and 1.2 times for each lever, measures the tree and the margin together, and states the noise between neighbouring trials (plan 18.4)
     - Run 036 lever table
   * - DR-57
     - Hold drops at the fast corner were not addressed: sign-off hold of the first set fell from 0.084 to 0.065 ns, the scan-shift class from 0.086 to 0.067 ns and the SRAM-input class from 0.166 to 0.131 ns; the ECO at 1.2 times scales the fast corner too
     - medium
     - Each hold class of the closing layout is listed beside release 1.4's with the cause of each drop; hold at the nominal fast corner is judged by sign-off; downsizing on the routed layout was tried as an ECO step on a trial and changed no cell, so none is used and the step was not kept
     - ``make fastb-hold-report``; sign-off slack
   * - DR-58
     - The addition of 0.177 mW an instance exceeds the count by 0.004 mW in all, and rests on the analysis putting exactly the independent weighing on ``A_CLK``; nothing showed the check failing just below the needed value
     - medium
     - The count runs on the sign-off window, and the check is seen failing at 0.176 mW (plan 18.7); the share that the analysis puts on the clock pin is not measured apart from the input pins and stays listed as open
     - ``make fastb-sram-energy`` and its failing run in run 036
   * - DR-59
     - The acceptance list left out figures for the chip (idle power, energy per FIR output, static drop, congestion, cells, delay cells, each lever's saving), the fill margin of releases 1.4 and 1.5, the views of release 1.6, the superseding notes and CI; the corrected power figures of the released levels still read 19.70 and 24.50 mW in plan 17.9, run 034, run 035, the README, the release notes and the integration notes
     - medium
     - Acceptance extended (plan 18.8); the figures are corrected to 19.76 and 24.58 mW by one method (plan 18.2) in every document
     - Run 036; a search of the documents for the old figures
   * - DR-60
     - RTL gating was dismissed because the pipelines "load new data in most cycles", against section 18.3's own 30 to 49%; only one lever set was planned, where three are asked before a miss is accepted
     - medium
     - The reason is stated as it is (the gates already open on every issued multiply, and what the registers draw is the change of their values); three sets are listed with their figures (plan 18.3, 18.4)
     - Run 036
   * - DR-61
     - The claim of no RTL change needed stating in checkable terms
     - low
     - The revision reads the RTL of release 1.4 from the same patched sources, and its final netlist is proved equal to it (plan 18.8)
     - ``make fastb-equiv-final``; sign-off equivalence
   * - DR-62
     - The addition puts 0.177 mW on each idle scratchpad bank and understates each stream SRAM by 0.08 to 0.11 mW, so the static drop near the stream pairs is understated
     - low
     - Stated in plan 18.2; the level's static drop is about 0.1% of the supply against a limit of 3%, so the local error cannot approach the limit
     - Sign-off ``ir``; ``make fastb-ir-drop``
   * - DR-63
     - The tree option for leaf cells changed files that every released level's stages hash, so every released level reruns
     - low
     - Every released level is rebuilt by the clean-checkout sign-off run and compared with its committed views and GDS
     - Run 037

10 Findings on the plan of the tall outline
===========================================

The plan of the tall-outline derivative (``doc/plan.rst`` section 19) was
reviewed against the requirements, the locked limits of the level, the
released scripts and the final layout of release 1.6, with the cases in the
following table. The plan was corrected before the first layout; the runs
that cover each fix are in ``runs/038-tall-outline.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-64
     - The worst setup class of release 1.6 runs from an ALU operand register through the crossbar to ``u_obuf0`` ``A_DIN[14]`` (about 978 um, +0.298 ns, +0.073 ns at 1.1 times the capacitance); arrangement A put the scratchpad and outbound write pins about 1,130 um from the ALUs, and the plan treated the change as wire and power only
     - high
     - The plan judges each arrangement first by the distance from the ALUs to the far ``A_DIN`` of the two pairs that the crossbar writes, adds arrangement C with those pairs together (647 um), and holds the write class at 1.0, 1.1 and 1.2 times the capacitance to release 1.6's slack (plan 19.4, 19.9)
     - Path classes at placement and after the trees for A, B and C; fill margin of the closing layout
   * - DR-65
     - Arrangement B's scratchpad channel opens east only, so its wires turn back along the channel (about 800 um to its centre, not 565 um), and the gap beside it is 66 um between the SRAMs with 46 um of rows and a strap in it, carrying about 120 scratchpad nets and every wire of the region above the inbound pair
     - medium
     - Distances, gap and region sizes corrected; B is still built to the trees for the comparison (plan 19.4)
     - Trial ``tall_b``, path classes and congestion
   * - DR-66
     - The SRAM positions in the plan's tables lay off the 3.78 um row grid (B) or disagreed with their own gaps (A: 21.08 um, not 10.08 um), so pocket, pin spans and regions rested on positions that would not be built
     - medium
     - Every position is derived by the macro script's rule and restated (plan 19.4); the floorplan check fails on a macro off the row or site grid
     - ``macros:`` lines of the macro stage log; ``make tall-check-floorplan``
   * - DR-67
     - The power estimate of 23.5 to 23.9 mW was not derived, the tree figure was not sourced, and "700 um to a few hundred wires" read as 15% more wire; release 1.6 is already 0.039 mW above the aim with every lever in place
     - medium
     - A bit-weighted wire change per arrangement, the tree figure from run 036's instance table, and a named reserve lever (the tree of ``buf_2`` and ``buf_4``, set 1 of plan 18.4, on the shorter trunk) with a plain statement that the aim may stay open (plan 19.8)
     - Own estimate at placement and after the trees; sign-off ``power_mw``
   * - DR-68
     - ``clk`` stood at y = 661.50 um, not about 605 um, ``rst_n`` is the pin next to it, and the farthest register is about 1,417 um from the clock pin, not 1,130 um; release 1.6's farthest register was about 1,850 um
     - low
     - Positions and distances recomputed from the pin order (plan 19.3, 19.6)
     - Pin stage DEF; clock trace after the trees
   * - DR-69
     - The static-drop estimate used the sign-off power while the own report runs at an activity of 0.2 (79.4 mW on release 1.6) and feeds each strap along its length; the rail free ends were measured from the die edge, and the Metal5 stripes over the column end 100 um past their last strap, beyond the 89 um sized before
     - medium
     - One basis stated (the sign-off power, the block's 12 mV share), the own report's activity and feeding stated with the drop the same sum gives at that activity, free ends corrected, the Metal5 term added (plan 19.5)
     - ``make tall-ir-drop``; sign-off static drop
   * - DR-70
     - In a core of 900.00 um a ninth VDD strap stood on the core's east edge with no partner on the west edge, so the straps were not symmetric, no check tested their symmetry, and ``SYMMETRY X Y`` declared a mirror (MX) that reverses the broadcast pins' order
     - medium
     - The core is one site narrower (899.52 um), which leaves nine VSS and eight VDD straps symmetric about x = 464.64 um; the floorplan check fails on a strap without a mirror image of its net (self-test moves one strap by 0.48 um); the abstract declares ``SYMMETRY Y`` only (plan 19.2, 19.5)
     - ``make tall-check-floorplan``, ``make tall-check-mirror-selftest``; the abstract in ``views/1.7``
   * - DR-71
     - The stream pocket touches the back of one SRAM of each stream pair, so the inbound write and outbound read paths leave the pocket through a channel mouth, about 500 to 700 um, and the plan did not estimate them or say where the prefetch registers go
     - medium
     - Pocket-to-channel distances stated for each arrangement; the SRAM read classes are reported on each trial beside release 1.6's, and where the prefetch registers land is read from the placement (plan 19.4)
     - Path classes on each trial; run 038
   * - DR-72
     - The pin check tested only the distance from the edge, so a stream pin beside an SRAM on the east edge passed
     - low
     - The floorplan check fails on any signal pin within 10 um of an SRAM that reaches its edge, and on any pin off its track grid; its self-test moves ``sin_data[0]`` beside the outbound pair
     - ``make tall-check-mirror-selftest``

11 Findings on the plan of the compact outline
==============================================

The plan of the compact revision (``doc/plan.rst`` section 20) was reviewed
against the requirements, the locked limits of the level, the released
scripts, the census of release 1.6 and the first trial layouts of the
outline, with the cases in the following table. The first layouts of the
arrangements were trials that fed the plan; the plan was corrected before
the layout that is released was built. The runs that cover each fix are in
``runs/040-compact-outline.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-73
     - The strap offset of 47.04 um set the straps' centres, not their west edges, so a VSS strap's edge stood 28.40 um east of the inbound pair's open end (431.52 um), and the strap at 761.92 um stood 13.5 um inside the mouths of the east channels; 5 of the first B layout's 11 overflowed gcell edges lay at x = 756 to 763 um in the scratchpad channel, and no check tested the clearance
     - high
     - Offset 49.04 um (centres at die x = 63.92 + 50 n): nearest edges 30.40 and 30.48 um outside the open ends, the next strap 15.52 um inside the east mouths; the floorplan check holds the clearance where a level sets ``pdn_end_clearance``, and its self-test moves the strap east of the inbound pair 2 um closer (plan 20.6)
     - ``make compact-check-floorplan``, ``make compact-check-strap-selftest``; congestion map of the closing layout
   * - DR-74
     - Arrangement B was described as one logic region of 731 x 877 um, while 149,615 of its 676,225 um2 of rows (22%) lie east of x = 746.40 um in the gap and channels, reached only through the gap's west face and two mouths; the first B layout put all 340 flops of ``u_rf_div_b`` and ``u_rf_mul0_a`` in the gap, about 790 um from ALU0's result on the bypass loop, and the VLIW broadcast distances (700 and 800 um) had no source (measured 801 and 910 um)
     - high
     - B described with its gap and the rows of each region, the measured broadcast distances stated, and the loop slack on B read from the loop report (plan 20.5, 20.7)
     - ``make compact-loop-report`` at both corners; path classes of the trials
   * - DR-75
     - The power estimate (23.4 to 23.7 mW) did not follow from the stated savings, and the first B layout with release 1.6's tree drew 22.881 mW routed (own), about 23.82 mW with the count, over the aim; the only lever left, the tree of ``buf_2`` and ``buf_4``, had missed the port-register aim in releases 1.6 and 1.7
     - high
     - The measured figures stand in the plan, and the plan states which aim gives way: the power aim is kept and the port-register spread is reported against its aim with its cause (plan 20.8, 20.9)
     - Sign-off ``power_mw`` with the addition; port spread at spans of 50, 100 and 150 um (run 040)
   * - DR-76
     - Lever C4 (repair margin 0.1 ns) had been measured to break the fill aim (-0.060 ns at 1.1 times in run 036) or to save nothing at 100 um (run 038), and ``compact_ne_span100_m10`` drew 22.745 against 22.707 mW after the trees; its expected saving had no source
     - medium
     - C4 listed with these figures and not taken (plan 20.3)
     - Trial ``compact_ne_span100_m10``
   * - DR-77
     - Lever C5 (a planned tree on ``scan_en``) cannot be built without changing the released reset-tree and repair scripts, and a tree built before the clock tree made that tree a level deeper in run 034, a risk not listed
     - medium
     - C5 listed with its count (272 cells, 2,380 um2, no power), the script change and the risk, and not taken (plan 20.3)
     - Census of the closing layout
   * - DR-78
     - The static-drop estimate took release 1.7's 1,179 um straps and counted 24 straps in release 1.6, which has 23 (12 VSS, 11 VDD); the straps are 877 um long against 903 um
     - low
     - The estimate scales release 1.6's measured 0.187% by the strap length (plan 20.6)
     - ``make compact-ir-drop``; sign-off static drop
   * - DR-79
     - The census quotes put 2,547 and 537 repair buffers at 3_1 and 3_3 (the census gives 2,545 and 587), read pin counts of the SRAM inputs as cell counts, and gave the leaf power and slew aim without a source
     - low
     - Counts corrected, pins named as pins, the leaf figures sourced to the instance table and the tree stage's log (plan 20.2)
     - ``make census`` on release 1.6
   * - DR-80
     - Release 1.6's stream pocket is 341.28 um wide, not 347 um; the core is 5.1% smaller and the standard-cell region 7.1% (square root 3.6%), and B's gap holds 287 um of rows, not 297 um
     - low
     - Text corrected (plan 20.4, 20.5, 20.7, 20.9)
     - None needed

12 Findings on the plan of the filled macro
===========================================

The plan of the filled level (``doc/plan.rst`` section 21) was reviewed
against the requirements, the locked limits of the level, the kit's density
and fill decks, and trial fills and extractions of release 1.8's routed
database, with the cases in the following table. The first filled layout
(plan F1) was built while the review ran, and its figures entered the fixes;
the plan was corrected before the fill plan that is released was chosen. The
runs that cover each fix are in ``runs/043-fill-plans.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-81
     - The capacitance and slack figures of plan 21.6 came from a trial with 1.0 um to drawn metal and smaller shapes, not from F1: the router's F1 fill alone adds 6.5% (90th percentile 12.1%, clock nets 11.9%, port nets 20 to 32%), so the expected 0.03 to 0.1 ns of setup and 0.1 to 0.3 mW were low, and the fill margin at 1.2 times could pass the -0.192 ns aim
     - high
     - Plan 21.6 gives the figures of the built F1 layout by class of net (6.85% in all, clock 12.8%, ports 37.5%), its slack, fill margin (+0.093 and -0.188 ns) and power (+0.34 mW), and the fill plans F2 to F4 that keep fill further from the clock and port wires
     - ``make filled-capacitance``, ``filled-timing-report``, ``filled-fill-margin``, ``filled-power-estimate``; trials F1 to F4
   * - DR-82
     - Metal2 cannot reach the aim of 38%: after the router's fill, 106,176 um2 of Metal2 stay free at 0.42 um from all metal, but only 16,467 um2 of it takes a shape 1.0 um wide, so F1 ends at 35.53%, and any plan that keeps fill further from wires on Metal2 takes it under 35% (F2: 33.86%)
     - high
     - The aims are set per layer from the measured top-up: Metal2 at the 35% rule, the other metals at 35% with the margin each plan reaches; no plan keeps more than the common clearance on Metal2 (plan 21.6, 21.8)
     - ``make filled-density``; the density deck in sign-off
   * - DR-83
     - The locked limits judge the density rules, and ``TM2.c`` (25% of TopMetal2) fails at 0% because the macro leaves TopMetal2 to the chip, so the level can never reach SIGNOFF PASS, and the kit has no waiver on IHP
     - high
     - The acceptance is SIGNOFF OPEN with ``TM2.c`` the only open item, listed in ``signoff/pending`` with the requirement as its reason; no TopMetal2 is drawn and the density rules stay in the sign-off, as the limits set them (plan 21.1, 21.8)
     - The level's sign-off run; ``signoff/pending``
   * - DR-84
     - The filler width and spacing rules (``MFil.a1``, ``MFil.b``, ``TM1Fil.a``, ``AFil.a1``, ``GFil.b`` and others) are only in the kit's extra rules, which a ``--release`` run of over 10,000 cells leaves out; the plan gave no run time, and the kit's rule values file lists 2.0 and 0.6 um for its own filler pattern where the deck checks 1.0 and 0.42 um
     - medium
     - The level is judged by plain runs, which include the extra rules, with their run time in the run record; plan 21.3 quotes the values that the deck checks
     - The level's sign-off run (drc with its extra parts)
   * - DR-85
     - Hold was to be judged with fill on every net and without fill; the worst case for hold, the capture clock with fill and the data path without, was in neither
     - medium
     - Two bounds: hold with the clock nets taken from the extraction with fill and all other nets from the one without, setup the other way round (plan 21.6, 21.9)
     - ``make filled-hold-bound``, ``make filled-setup-bound``
   * - DR-86
     - No aim bounded skew, port-register spread or the arcs with fill, so no result could fail; release 1.8 already misses the port-register aim of 0.1 ns
     - medium
     - Aims: skew and port-register spread no more than 0.02 ns above release 1.8's (0.245 and 0.138 ns at the slow corner), sign-off's own clock limits, every arc of the models inside its port budget, and each arc that moves by more than 0.05 ns listed for the chip (plan 21.9). F1 to F3 missed the skew and spread aims by up to 0.014 ns, and plan F4, which keeps fill off the layers next to the clock trunks, was added to meet them (plan 21.6)
     - ``make filled-clock-spread`` against ``make compact-clock-spread``, sign-off clocks and sdc checks, ``make filled-check-views``, ``filled-compare-arcs``
   * - DR-87
     - Front-end fill at 1.1 um from an SRAM outline would stand 0.875 um from the SRAM's NWell, which reaches 0.225 um outside the outline, against 1.0 um (``AFil.d``); ``AFil.i`` was missing from the table
     - low
     - The script keeps its clearance from the drawn layers of the streamed layout (NWell, Activ, GatPoly, Cont, implants, PWell:block, TRANS), SRAMs included, as well as from every outline; ``AFil.i`` added (plan 21.3)
     - The main and extra rules in the level's sign-off
   * - DR-88
     - Metal5 outside the SRAMs is 6.5% of that area, not about 12%; ``scripts/density.py`` measures four windows where the deck checks three, and the deck did not flag the lower-left window at 16.4% of Metal2
     - low
     - Figures corrected; plan 21.2 says that the report takes one window more than the deck and is the stricter
     - None needed

13 Findings on the plan of the clocked compute reset
====================================================

The plan of release 2.0 (``doc/plan.rst`` sections 10.2 and 22) was
reviewed against the requirements and the rest of the plan, with the cases
in the following table. The first RTL of the level took the register files
and the other registers in two separate forms, with reset terms in the data
inputs, and was laid out once. The review found DR-89 and DR-91 in it, and
the RTL and the plan were corrected before the released layout was built.
The runs that cover each fix are in ``runs/045-clocked-reset.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-89
     - The register files cleared when ``rst_n`` fell while the words already taken kept running for two more edges: a pointer load through an ALU then took 0 from a cleared file, and a later SP0 write of a word taken before the fall wrote halfword 0, which no word was writing
     - high
     - The register files take the clocked form like every register but the three port flops (plan 10.2, 22.2)
     - ``make eco2-bench`` (``spad_reset`` with the SRAM input checker)
   * - DR-90
     - With ``test_mode`` = 1 the clocked synchronizer is bypassed, so ``rst_n`` reaches the registers directly, and a fall near an edge can split the reset between the pointer and the write enables, as in release 1.9
     - high
     - The bypass stays, because the test-mode edge counts of plan 10.2 depend on it. Plan 10.2 asks the chip to assert ``rst_n`` at least half a ``clk`` period from a rising edge in test mode, and plan 22.3 lists the point as open
     - Not covered: a zero-delay run cannot show it
   * - DR-91
     - The clocked form fed about 1,990 data inputs through reset terms, with no planned tree and a reset term on the bypass-loop operand registers, so a register that missed setup would take the reset an edge later and split it again
     - high
     - Registers keep their asynchronous clears, and the clocked synchronizer drives them, so the planned reset tree of section 16.4 is rooted at it by query and the data paths are those of release 1.9 (plan 22.2)
     - ``make eco2-reset-report`` (recovery and removal of 5,182 pins), ``make eco2-loop-report``
   * - DR-92
     - The two synchronizers resolve the release of ``rst_n`` independently, so either form may end an edge later than the other, and the ports then open at the eighth edge; the wire from ``rst_n`` to the new synchronizer is bounded only by one period
     - medium
     - Plan 10.2 gives the late alternative. The port flops follow the port window, so a release of the form asserted at once an edge before or after the clocked one changes no port. The edge counts hold while the wire stays well inside its bound (plan 22.2)
     - Sign-off ``constrained`` and ``slack``; ``make eco2-reset-report``
   * - DR-93
     - A ring reset asserted just before the capture of the settings at the third edge after ``rst_n`` rises clears the ring's settings register during that capture and can load a mix of bounds, which then act from the seventh edge
     - medium
     - Plan 10.2 forbids a ring reset in the ``clk`` cycle of that capture as well as in the ``clk_ring`` cycle after an update
     - Not covered: the mix needs a non-zero delay
   * - DR-94
     - The rule against a ring reset during a capture stood only in section 22.3, while section 10.2 promised that the compute side keeps its settings in use during any ring reset
     - medium
     - The rule and its consequence stand in plan 10.2 and in the integration notes; section 22.3 names the rules of section 10.2 that keep the ring's settings register clearing at once
     - None needed
   * - DR-95
     - No area, utilization, power or fill-margin figures were set for a netlist that was then 1,147 cells larger inside the frozen outline of release 1.9
     - medium
     - With the clears kept, synthesis gives 20,161 cells against 20,162 and the floorplan check holds 70% as in release 1.8; the figures against release 1.9 are in run 045
     - ``make eco2-checks``; the level's sign-off
   * - DR-96
     - The level is laid out again rather than changed by a script on the routed database, and the fill stage of release 1.9 was rewritten
     - medium
     - A new layout run carries the RTL change, which rewires the clear of 5,182 pins, with the patches applied to a copy and the limits of release 1.9 included, as release 1.1 includes those of release 1.0. Release 1.9 rebuilds through the rewritten fill stage to the eleven views of its manifest, byte for byte
     - ``make filled-views`` against ``views/1.9/MANIFEST.txt``; run 046
   * - DR-97
     - Section 10.2 still spoke of three bypassed synchronizers, and the cell baseline of 20,168 was the synthesis log's rather than sign-off's 20,162
     - low
     - Wording and figures corrected (plan 10.2, 22.2)
     - None needed

14 Findings on the plan of the settled ring reset
=================================================

The plan of release 2.2 (``doc/plan.rst`` sections 8.3, 10.2 and 24), with
the two-form resets of releases 2.0 and 2.1 that it keeps, was reviewed
against the requirements and the rest of the plan, with the cases in the
following table. Every finding is on the plan's rules and wording; the RTL
of the level was not changed by it. The runs that cover each fix are in
``runs/049-settled-ring-reset.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-98
     - ``rst_ring_n`` rises 0.1 ns after the one ``clk_ring`` edge that it spans: the ring synchronizer's first stage can see the clear removed before that edge, so the form asserted at once ends at the next edge together with the clocked form, which is then a runt or absent, and the ring's registers keep old or mixed bits while the compute side loads the defaults
     - medium
     - The shortest ring reset spans a ``clk_ring`` edge that comes 2 ns or more after the fall and 2 ns or more before the rise (plan 10.2). The layout needs 0.939 ns before the rise
     - ``make eco4-clear-paths`` (removal at the ring synchronizer's first stage); no zero-delay run can show it
   * - DR-99
     - ``rst_n`` falls 0.01 ns before a ``clk`` edge and rises 0.01 ns after the next: both edges are inside the clocked synchronizer's window, so the clocked form may never act while the ports closed, and a beat taken inside is sent again; the same pulse on ``rst_ring_n`` can escape the compute side's synchronizer while the ring still clears
     - medium
     - Both resets stay low for at least two ``clk`` periods, which gives one edge that samples the pin low clear of the window (plan 10.2)
     - None at zero delay; a rule for the chip
   * - DR-100
     - The reset table put every compute register under the clocked compute reset, which would clear the ring reset's ``clk`` synchronizers and the flop that times the defaults load, and make a compute reset alone load the defaults or hide a ring reset in progress
     - medium
     - Plan 10.2 states that these, and the toggle synchronizer and follower, take no compute reset, as the RTL has them
     - Runs ``reset`` and ``ring_capture`` (a compute reset alone keeps the ring's settings; one just after a ring reset loads the defaults)
   * - DR-101
     - ``rst_ring_n`` rises just before a ``clk_ring`` edge and the ring synchronizer resolves late: the third edge after the rise, given as the first that acts, is ignored and an update made there is lost, and the kept flags are read one edge later than given
     - medium
     - Plan 10.2 gives the fourth edge and the flag counts one edge later for a late synchronizer, and tells the chip to make an update that must not be lost from the fourth edge
     - None at zero delay, where synchronizers resolve at once
   * - DR-102
     - The compute reset's capture and the port opening were given in sections 8.3 and 10.2, once without the late edge; the defaults load after a ring reset had no late edge
     - low
     - Section 8.3 refers to section 10.2, which gives each count once with its late value
     - None needed
   * - DR-103
     - With ``test_mode`` = 1, ``rst_ring_n`` rises 50 ps before a ``clk`` edge: it reaches the load of the settings in use and the toggle capture through the bypass, so part of the settings can load the defaults and part keep the old value
     - low
     - Plan 10.2 asks the chip to release ``rst_ring_n`` in the same window of the ``clk`` period as it is asserted, whose paths are the same
     - ``make eco4-clear-paths`` (test-mode window)
   * - DR-104
     - Section 8.3 gave the update and flag counts without saying that a ring reset changes them
     - low
     - Section 8.3 scopes them to cycles away from a ring reset and refers to section 10.2
     - None needed
