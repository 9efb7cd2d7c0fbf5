=====================================
Thistledown-ALC cluster: interface
=====================================

1 Ports
=======

``alc_cluster`` has no parameters. Every input goes straight into a flop near
its pin and every output comes straight from one, with two exceptions:
``sout_ready`` drives the load enable of the output register (section 4), and
the four ring inputs act directly on the ring registers (section 5). Port
drivers are taken as sg13g2_buf_4 and port loads as 20 fF.

The sequencer interface is listed in the following table. It is placed on the
west edge and timed against ``clk`` with 3.75 ns of input and output delay.

================  ===  =====  ===============================================
Port              Dir  Width  Description
================  ===  =====  ===============================================
``vliw_valid``    in   1      a word is presented in this cycle
``vliw_word``     in   112    decoded VLIW word (``doc/plan.rst``, section 3)
``vliw_stall``    out  1      the sequencer must stop presenting words
================  ===  =====  ===============================================

The stream interfaces are listed in the following table. They are placed on the
south edge, the inbound stream left of centre and the outbound stream right of
centre, and timed against ``clk`` with 3.0 ns of input and output delay.

================  ===  =====  ===============================================
Port              Dir  Width  Description
================  ===  =====  ===============================================
``sin_valid``     in   1      an inbound beat is offered
``sin_data``      in   32     two samples, the earlier one in bits 15:0
``sin_ready``     out  1      the cluster takes a beat in this cycle
``sout_valid``    out  1      an outbound beat is offered
``sout_data``     out  32     two results, the earlier one in bits 15:0
``sout_ready``    in   1      the stream register file takes the beat
================  ===  =====  ===============================================

The register ring is listed in the following table. It is placed on the west
edge and timed against ``clk_ring`` with 18 ns of input and output delay.

================  ===  =====  ===============================================
Port              Dir  Width  Description
================  ===  =====  ===============================================
``ring_in``       in   1      serial data from the previous cluster
``ring_shift``    in   1      shift one bit toward ``ring_out``
``ring_capture``  in   1      load status and settings into the shift register
``ring_update``   in   1      copy the shift register into the settings
``ring_out``      out  1      serial data to the next cluster
================  ===  =====  ===============================================

Clocks, resets and test ports are listed in the following table. They are
placed on the west edge.

================  ===  =====  ===============================================
Port              Dir  Width  Description
================  ===  =====  ===============================================
``clk``           in   1      compute clock, 7.5 ns
``rst_n``         in   1      compute reset, active low, asynchronous assert
``clk_ring``      in   1      ring clock, 40 ns, asynchronous to ``clk``
``rst_ring_n``    in   1      ring reset, active low, asynchronous assert
``scan_en``       in   1      scan shift enable and clock-gate test enable
``test_mode``     in   1      bypasses the reset synchronizers
``scan_in``       in   10     chains 0 to 8 on ``clk``, chain 9 on
                              ``clk_ring``
``scan_out``      out  10     chain outputs
================  ===  =====  ===============================================

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and both clocks run at 40 ns. With ``test_mode`` = 1 each reset ends
when its pin rises, so every edge count after a reset in the sections below
falls two edges earlier: the ports open at the fifth rising ``clk`` edge after
``rst_n`` rises, the ring acts from the first rising ``clk_ring`` edge after
``rst_ring_n`` rises, and the compute side takes the default settings at the
first rising ``clk`` edge after ``rst_ring_n`` rises (``doc/plan.rst``,
section 10.2).

2 Sequencer interface
=====================

A word is transferred in every cycle in which ``vliw_valid`` is high, and the
cluster never drops a word presented under the rule below. Words execute in the
order presented, one per executed cycle.

The sequencer samples ``vliw_stall`` at each rising edge of ``clk``. When it
samples it high, it presents no word in the next cycle and none until it
samples it low again, except after a compute reset (below). A word presented
in the same cycle as a high ``vliw_stall`` is still taken.

``vliw_stall`` comes from a flop. It is high in cycle *t*\ +1 when, at the end
of cycle *t*, three or more words have been taken and not yet loaded into the
issue register. With a 4-word queue behind the port register this leaves room
for the one word that the sequencer can still present after the flop rises. In
steady state, with one word presented per cycle and no freeze, ``vliw_stall``
stays low and one word executes per cycle.

``vliw_stall`` is also high while the compute domain is in reset and until the
seventh rising ``clk`` edge after ``rst_n`` rises. A word presented while
``vliw_stall`` is high for this reason is ignored. A word presented in the
cycle that starts at the seventh rising ``clk`` edge after ``rst_n`` rises (the
fifth with ``test_mode`` = 1) is taken.

3 Inbound stream
================

A beat moves on every rising edge of ``clk`` at which ``sin_valid`` and
``sin_ready`` are both high. ``sin_ready`` comes from a flop. It is high while
the stream side owns a bank that can take the beat, and the cluster then takes
one beat per cycle. It is low while the compute domain is in reset and until
the seventh rising ``clk`` edge after ``rst_n`` rises, and while both inbound
banks belong to the cluster. Bank hand-over, thresholds and frames are
specified in ``doc/plan.rst``, section 6.2.

4 Outbound stream
=================

A beat moves on every rising edge of ``clk`` at which ``sout_valid`` and
``sout_ready`` are both high. ``sout_valid`` and ``sout_data`` come from flops.
While that output register holds a beat, ``sout_ready`` is its load enable, so
with ``sout_ready`` held high a passed bank drains at one beat per cycle, and a
beat offered while ``sout_ready`` is low stays on the port unchanged until it
is taken. An empty output register loads whatever ``sout_ready`` is, so
``sout_valid`` can rise while ``sout_ready`` is low. The first beat of a
passed bank appears within four cycles after the bank passes, when the
previous bank has drained. ``sout_valid`` is low while
the compute domain is in reset and until the seventh rising ``clk`` edge after
``rst_n`` rises.

5 Register ring
===============

The ring is a serial chain through four clusters. ``ring_out`` of one cluster
drives ``ring_in`` of the next, and ``ring_shift``, ``ring_capture`` and
``ring_update`` are common to all. The map and the operation at each edge are
given in ``doc/plan.rst``, section 8. A settings write shifts 87 bits per
cluster, least significant bit first, with the last cluster's bits first, and
then raises ``ring_update`` for one cycle. A read raises ``ring_capture`` for
one cycle and then shifts.

The ring ignores its inputs while the ring domain is in reset and until the
third rising ``clk_ring`` edge after ``rst_ring_n`` rises. The settings in use
follow an update within four ``clk`` cycles. A ring reset alone returns the
settings in use to the defaults at the third rising ``clk`` edge after
``rst_ring_n`` rises, and closes no compute port.

6 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is
fixed as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two writes to one register file in one cycle
     - the first of alu0, alu1, mul0, mul1 and move writes, the others are dropped, conflict flag
   * - A write with an address at or above ``RF_DEPTH``
     - nothing is written, the port is still taken and counts in a conflict
   * - A read of a register written in the same cycle
     - bypassed from an ALU that wins the port with an address below ``RF_DEPTH``, otherwise the old value
   * - Two writes to ``OUT``
     - priority as above, one halfword is appended, conflict flag
   * - Two writes to SP0 (or SP1)
     - priority as above, one access, conflict flag
   * - Two pointer loads on one bank
     - priority as above, conflict flag
   * - A pointer load and an access on one bank
     - the access uses the old pointer and the load sets the new one, no flag
   * - A scratchpad read and write on one bank
     - one access at the pointer, the read returns the written halfword, the pointer advances once, conflict flag
   * - A DIV while the divider is busy
     - the new DIV is ignored, the running one completes, conflict flag
   * - A POP with no inbound word
     - the cycle freezes until a bank passes
   * - An ``OUT`` write with no outbound bank
     - the cycle freezes until a bank returns
   * - A flag set and cleared in one cycle
     - the flag stays set
   * - ``ring_capture`` with ``ring_shift``
     - the capture wins, no shift
   * - ``ring_update`` with ``ring_capture`` or ``ring_shift``
     - the update takes the shift register before the edge, the capture takes the settings before the edge, both act
   * - A ring update during the capture after a compute reset
     - the ports stay closed until the update reaches the settings in use

7 Scratchpad derivative
=======================

``alc_cluster_sp512`` (release 1.5) has the ports, edges, protocols and rules
of sections 1 to 6, with its scratchpad banks 1,024 halfwords deep
(``doc/plan.rst``, section 17.2). Its ring holds 91 bits a cluster, so a
settings write shifts 91 bits per cluster, and 364 bits through a chain of
four derivative clusters, least significant bit first, with the last
cluster's bits first. The bounds are 10 bits and reset to 0 and 1,023, every
field from the inbound threshold up lies four bits higher than in the
released map (``doc/plan.rst``, section 8.1, against section 17.2), and the
flags are captured into bits 90 to 88. ``SP0PTR`` and ``SP1PTR`` load bits
9:0 of their value. A compute reset sets both pointers to 0, so a program
that works in the upper half of a bank loads its pointers after the reset.

8 Tall derivative
=================

``alc_cluster_tall`` (release 1.7) has the ports, protocols, timing and
rules of sections 1 to 6. Only its edges differ: the inbound and outbound
streams are placed on the east edge, the inbound stream above the outbound
stream, and every other port on the west edge in the order of the wide
macros. A chip that places it mirrored about its vertical axis (MY) finds
the streams on the west edge and the other ports on the east edge, at the
same heights (``doc/integration.rst``, section 21.2).

9 Compact revision
==================

``alc_cluster_compact`` (release 1.8) has the ports, protocols, timing and
rules of sections 1 to 6, on the edges and in the order of the wide
macros. Only the pin positions differ with its smaller die
(``doc/integration.rst``, section 22.2).

10 Filled compact macro
=======================

``alc_cluster_compact_fill`` (release 1.9) is the compact revision of
section 9 with fill. Its ports, pins, protocols and budgets are those of
release 1.8, and its timing models carry the fill's capacitance
(``doc/integration.rst``, section 23).

11 Clocked compute reset
========================

``alc_cluster_eco2`` (release 2.0) is the filled compact macro of section
10 with the compute reset of ``doc/plan.rst`` section 10.2 in two forms.
Its ports, pins, protocols and budgets are those of release 1.9, and the
following differ when ``rst_n`` falls.

=====================================  ==================================  ====================================
Seen                                   Releases 1.0 to 1.9                 Release 2.0
=====================================  ==================================  ====================================
``vliw_stall``, ``sin_ready``,         closed when ``rst_n`` falls         closed when ``rst_n`` falls
``sout_valid``
Word presented after the fall          ignored                             ignored
Words and beats already taken          lost at once                        may go on to the second rising edge
                                                                           after the fall (third if the
                                                                           synchronizer resolves late), then
                                                                           lost
Scratchpad halfwords                   any may be lost if the fall meets   each keeps its value unless a word
                                       an edge within about 1 ns           taken before the fall was writing it,
                                                                           at zero delay (the enables settle
                                                                           after the next edge, ``doc/plan.rst``
                                                                           section 22.1)
Inputs of every SRAM                   change when the clear arrives       change only after a rising ``clk``
                                                                           edge, in func mode
Shortest compute reset                 any pulse                           low over two rising ``clk`` edges
=====================================  ==================================  ====================================

After the release, every count of section 2 and of ``doc/plan.rst`` section
10.2 holds as in release 1.9. The ring reset is that of release 1.9, with a
rule against a ring reset while a capture of the settings in use can be in
progress (``doc/integration.rst`` section 24.2).

12 Two-form ring reset
======================

``alc_cluster_eco3`` (release 2.1) is the macro of section 11 with the ring
reset of ``doc/plan.rst`` section 10.2 in two forms and the SRAM enables
gated by the compute reset. Its ports, pins, protocols and budgets are those
of release 1.9, and the following differ when ``rst_ring_n`` falls.

=====================================  ==================================  ====================================
Seen                                   Releases 1.0 to 2.0                 Release 2.1
=====================================  ==================================  ====================================
``ring_out``                           0 when ``rst_ring_n`` falls         0 when ``rst_ring_n`` falls
Ring inputs at the first rising        ignored                             act: a shift moves the shift
``clk_ring`` edge after the fall                                           register, an update loads whole
                                                                           settings
Settings in use during the reset       the old ones, or a mix of old,      the old ones, or those of an update
                                       new and default bits if the fall    made before the reset or at its
                                       meets a capture                     first edge, whole
Flag clears                            some may act if the fall meets a    by that update's request or not at
                                       capture                             all
Defaults in use                        from the third rising ``clk``       from the third rising ``clk`` edge
                                       edge after the rise                 after the rise
Shortest ring reset                    any pulse                           low over two rising ``clk`` edges
                                                                           and over a rising ``clk_ring`` edge
                                                                           2 ns or more after the fall
=====================================  ==================================  ====================================

The compute side follows the update toggle without a reset, so at power-up
``rst_n`` stays low until the fourth rising ``clk`` edge after the second
rising ``clk_ring`` edge of the ring reset. With ``test_mode`` = 1 both
resets fall from 1.0 ns after a rising ``clk`` edge to 3.5 ns before the
next. Every other count of section 2 holds as in release 2.0.

13 Settled ring reset
=====================

``alc_cluster_eco4`` (release 2.2) is the macro of section 12 with the
compute side's view of the ring reset of ``doc/plan.rst`` section 10.2,
which lasts until the ring's registers have cleared and been released. Its
ports, pins, protocols and budgets are those of release 1.9, and the
following differ after a ring reset.

=====================================  ==================================  ====================================
Seen                                   Release 2.1                         Release 2.2
=====================================  ==================================  ====================================
Settings in use after a short ring     the ring's register before its      the defaults
reset and a compute reset whose        clear (the old settings), or a
capture comes before the clear or in   mix of old and default bits, kept
its ``clk`` cycle                      until an update with the toggle at
                                       0, or until a few cycles after the
                                       clear with the toggle at 1
Shortest compute reset                 low over two rising ``clk`` edges   low for two ``clk`` periods
Shortest ring reset                    low over two rising ``clk`` edges   low for two ``clk`` periods and over
                                       and over a rising ``clk_ring``      a rising ``clk_ring`` edge 2 ns or
                                       edge 2 ns or more after the fall    more after the fall and 2 ns or more
                                                                           before the rise
=====================================  ==================================  ====================================

After both resets end, the settings in use are those that a ring capture
reads back, until an update. The first ``clk_ring`` edge that acts after a
ring reset is the third after the rise, or the fourth if the ring's
synchronizer resolves late, so an update that must not be lost is made from
the fourth. With ``test_mode`` = 1, ``rst_ring_n`` is released in the same
window of the ``clk`` period as it is asserted. Every other count of
section 2 holds as in release 2.1.
