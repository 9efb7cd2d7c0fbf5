Run 031: loop report over every launch register
================================================

1 Cause
-------

The bypass loop must close in one ``clk`` cycle with no exception at both
corners. ``scripts/loop_report.tcl`` timed it from the operand registers of
the two ALUs (``u_datapath.u_alu0`` and ``u_alu1``, ``operand_a_q`` and
``operand_b_q``) to the operand registers of the five units. The ALU's
operation, destination and address registers also launch into the same
cycle, through the result and through the bypass select, where the
registered write address is compared with each read port's specifier and the
match drives the bypass muxes. These paths were not in the report. On the
1.3 layout the worst of them starts at ``u_alu0.address_q`` and ends at
``u_mul1.operand_b_q`` with +1.028 ns, against the +1.534 ns that the report
gave as the loop's worst.

2 Loop as reported now
----------------------

The endpoints are the data pins (``D``) of every operand register in
``u_datapath``. The launch registers are the start points of the fan-in of
these pins on the timing graph, so a register that a later RTL adds in front
of the bypass select is taken without an edit. The scan pins are left out,
since ``scan_en`` is held at 0 in function mode. Each launch register is
timed to every endpoint that it reaches at both corners, and the register is
reported in a group named without its bit index, with the group's worst
slack and the endpoint of its worst slow path. The endpoint table and the
``worst`` line that closes the summary are kept. The period is read from the
``clk`` clock.

The report takes every register with a one-cycle path into an operand
register, and its worst figure is the worst over all of them. The bypass
select compares the ALU's registered address with the issue word's read
specifier, and the file's read mux ends in the same AND-OR gate as the result
bus, so no query on the flat, repaired netlist separates the loop's paths
from these without falling back on names. On every level the issue word
(+1.65 ns or more) and the file entries (+3.95 ns or more) lie above the ALU
registers, so taking them in changes the worst figure of no released level.

The groups found on every level are listed in the following table with
their bits in both ALUs together. The kind in the report is only a label,
taken from the instance that owns the register.

====================================  =====  =====  ==========================================
Group                                 Bits   Kind   Path into the operand registers
====================================  =====  =====  ==========================================
``operand_a_q``, ``operand_b_q``      64     ALU    result bus, bypass mux
``operation_q``                       8      ALU    result, write request, bypass select
``destination_q``                     8      ALU    write request, bypass select
``address_q``                         10     ALU    bypass compare
``predicate_q``                       2      ALU    result of the select operation
``g_entry[*].value_q`` of 10 files    3,200  file   read mux
``u_issue.issue_word_q``              50     issue  read specifiers, read mux, bypass compare
====================================  =====  =====  ==========================================

Every launch register must appear in the report with a path at both corners,
and a register that the report leaves out is a fault. A false path over the
loop therefore fails the script as well, since its register is left without
a path. A multicycle or max-delay exception on any launch register's worst
path to any endpoint, or a target other than one period, is a fault as
before. The report takes about 3 s on a routed layout.

3 Self-test
-----------

``make check-selftest`` runs the loop report a second time on the placed
layout with ``LOOP_SELFTEST_DROP=u_datapath.u_alu0.address_q``, which leaves
that group out of the report's sources, and requires the script to fail with
the message below. The first two cases are unchanged. The self-test passed on
release 1.0, on the dense macro (``make dense-check-selftest``) and on the
low-power macro (``make lp-check-selftest``). The lines of release 1.0 follow.

.. code-block:: text

   FAIL  sin_valid at (0.50, 400.00) is not on the south-left edge
   loop_report: u_datapath.u_div.operand_a_q[15]$_DFF_PP0_/D: the loop path is under an exception
   loop_report: u_datapath.u_alu0.address_q: 5 of 5 launch register bits are missing from the report
   check-selftest: every check fails on its broken input

4 Figures of the four levels
----------------------------

Each level was timed on its layout as built, with no layout stage run again.
``make -n`` prints every stage of this flow, because each content stamp hangs
on a forced target, so before each command the stamps were computed by a copy
of the stamp rule that only compares and writes nothing. Only report steps
were due: the extraction of release 1.0, whose SPEF files were missing, the
capacitance scaling of 1.2 and 1.3 (the scaled files of 1.3 came out byte for
byte the same) and the loop reports.

The make target of release 1.1 was not run. Its final stage would have run
again, since ``flow/final.tcl`` and ``flow/settings.tcl`` have changed since
the stamp in ``build/eco1`` was written (commit bc7a14b, pin guards). Its
figures come from the script run by hand on ``build/eco1/flow/final.def``,
with its parasitics extracted and scaled by ``scripts/extract.tcl`` and
``scripts/scale_spef.py`` into a scratch folder outside ``build``.

The commands are listed in the following table.

=====  ========================================================================
Level  Command
=====  ========================================================================
1.0    ``make loop-report``
1.1    ``scripts/extract.tcl`` on ``build/eco1/flow/final.def``, scaled by
       1.12 and 0.88, then ``scripts/loop_report.tcl`` with the variables of
       the ``routed_loop`` report rule
1.2    ``make dense-loop-report``
1.3    ``make lp-loop-report``
=====  ========================================================================

The old figures are those of run 030, and the new ones are listed beside them
in the following table with the launch group and endpoint of the worst slow
path.

=====  ===============  ===============  ============================  ======================
Level  Old, slow/fast   New, slow/fast   Worst launch group            Endpoint reached
=====  ===============  ===============  ============================  ======================
1.0    1.165 / 4.919    1.021 / 4.919    ``u_alu1.address_q``          ``u_alu0.operand_a_q``
1.1    1.165 / 4.919    1.021 / 4.919    ``u_alu1.address_q``          ``u_alu0.operand_a_q``
1.2    1.442 / 4.985    1.410 / 4.985    ``u_alu0.operation_q``        ``u_alu0.operand_b_q``
1.3    1.534 / 5.075    1.028 / 4.964    ``u_alu0.address_q``          ``u_mul1.operand_b_q``
=====  ===============  ===============  ============================  ======================

All figures are in ns and every group has positive slack at both corners. At
the fast corner the worst group is ``u_alu0.operand_a_q`` together with
``u_alu1.address_q`` at 1.0 and 1.1, ``u_alu1.operand_b_q`` at 1.2 and
``u_alu0.operation_q`` at 1.3. The old figures come back in each report as the
worst of the ALU operand groups, so the parasitics agree with those of run
030. The
tables of 1.1 equal those of 1.0. The issue word follows at +1.65 to +1.71 ns
and the file entries at +3.95 ns or more. The following lines are taken from
the summary of release 1.3.

.. code-block:: text

   u_datapath.u_alu0.address_q                    5     1.028     5.024  ALU    u_datapath.u_mul1.operand_b_q
   u_datapath.u_alu0.destination_q                4     1.315     5.046  ALU    u_datapath.u_mul0.operand_a_q
   u_datapath.u_alu0.operation_q                  4     1.182     4.964  ALU    u_datapath.u_alu0.operand_a_q
   u_issue.issue_word_q                          50     1.701     5.264  issue  u_datapath.u_alu1.operand_a_q
   worst                                                1.028     4.964  ALU    u_datapath.u_alu0.address_q to u_datapath.u_mul1.operand_b_q

The hand timing of the 1.3 layout that found the gap gave +1.059, +1.247 and
+1.375 ns for ``u_alu0.address_q``, ``operation_q`` and ``destination_q``. The
report gives +1.028, +1.182 and +1.315 ns, the same at one and at four
threads, and the cause of the difference was not found.

5 Not checked
-------------

The paths into the enables of the clock gates in front of the operand
registers end at the gates and are not part of the report. The ALU's paths
into the register-file entries are not either, and on the 1.3 layout they
are the tighter ones (+0.99 ns, run 029 section 6). The exception check sees
the worst path from each launch register to each endpoint, so an exception
laid through one gate on a path that is not the worst of its pair can stay
hidden. A register whose data pin is not named ``D`` stops the script rather
than being missed. The README, the release notes and section 11.3 of the
plan still state the loop as it was reported before this run.
