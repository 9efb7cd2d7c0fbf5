=======================================
Thistledown-ALC cluster: specification
=======================================

1 Design
========

``alc_cluster`` is one arithmetic cluster of a stream signal processor,
hardened as a flat macro on IHP SG13G2 for a 133 MHz compute clock. A
sequencer broadcasts one decoded 112-bit VLIW word per cycle to four such
clusters, and each cluster exchanges 32-bit sample streams with the stream
register file. The cluster contains two ALUs, two pipelined 16 x 16
multipliers, an iterative divider, ten local register files built in flops,
an operand crossbar, six 256 x 32 single-port SRAMs and a daisy-chained
register ring on its own clock.

Data is 16-bit two's complement. The organization follows the reference
cluster of *An ALU Cluster Design for Media Streaming Processors
Architecture* (sections 3.1 and 3.3): a local register file at each unit
input, a scratchpad and an intracluster switch. The compiler schedules against the
fixed latencies of section 2, and the results of section 4 are bit-exact
against the reference model in ``model/``.

The macro is one partition. The ALU bypass loop closes in one cycle across all
ten register files, so no block boundary may cut it. Ports and protocols are
specified in ``doc/interface.rst``.

2 Units and pipeline
====================

Word *k* is issued in executed cycle *k*, the cycle in which its register reads
take place. Every latency counts executed cycles (section 7), so a frozen
cycle changes no schedule. The units are listed in the following table.

================  =====  ===========================  =========================  ==============================
Unit              Count  Operations                   Result written             First word that reads it
================  =====  ===========================  =========================  ==============================
ALU (alu0, alu1)  2      section 4.1                  end of *k*\ +1             *k*\ +1 by bypass, *k*\ +2 from
                                                                                 the register file
Multiplier        2      Q15, low half, high half     end of *k*\ +4             *k*\ +5
(mul0, mul1)
Divider (div)     1      signed quotient              result register at end     *k*\ +18, after a move in word
                                                      of *k*\ +16                *k*\ +17
Move lane         1      copy of a data register      end of *k*                 *k*\ +1
Memory read       1      stream pop, scratchpad read  data register at end of    moved by word *k*\ +2, read by
                                                      *k*\ +1                    *k*\ +3
================  =====  ===========================  =========================  ==============================

The pipeline stages are named in the following table.

=====  ===================  ====================================================
Stage  Cycle of word *k*    Work
=====  ===================  ====================================================
P      before *k*           port register at the west pins, 4-word queue
R      *k*                  issue register, register file read, bypass select,
                            operand registers, memory request, move lane
X      *k*\ +1              ALU execute, result bus to the ten bypass muxes and
                            the crossbar, register file write
M1-M4  *k*\ +1 to *k*\ +4   multiplier: partial products, reduction, final add,
                            round and select; write at the end of M4
D      *k*\ +1 to *k*\ +16  divider iterations
=====  ===================  ====================================================

A word presented in cycle *t* is in the issue register, and executes, in cycle
*t*\ +2 at the earliest.

The multiplier has four execute stages behind its operand registers. The
divider is radix-2 restoring and not pipelined. It holds its quotient in a
result register until the next divide ends.

3 Instruction word
==================

The word is 112 bits. Register specifiers and write addresses are 5 bits, so
every depth from 12 to 20 fits the same word. Bit 0 is the least significant
bit of ``vliw_word``. The field positions are given in the following table.

=========  ======  =======  =======  =======  =======  ===========
Slot       Op      Spec A   Spec B   Dest     Waddr    Width
=========  ======  =======  =======  =======  =======  ===========
alu0       3:0     8:4      13:9     17:14    22:18    23
alu1       26:23   31:27    36:32    40:37    45:41    23
mul0       47:46   52:48    57:53    61:58    66:62    21
mul1       68:67   73:69    78:74    82:79    87:83    21
div        88      93:89    98:94    --       --       11
memory     100:99  --       --       --       --       2
move       --      --       --       106:103  111:107  11 (source
                                                       in 102:101)
=========  ======  =======  =======  =======  =======  ===========

The sum is 2 x 23 + 2 x 21 + 11 + 2 + 11 = 112 bits. Spec A of a unit reads
its ``_a`` register file and spec B its ``_b`` register file.

The destination codes, shared by the ALUs, the multipliers and the move lane,
are listed in the following table.

====  =========  ===================================================
Code  Name       Effect of a write
====  =========  ===================================================
0     NONE       nothing
1     ALU0_A     register file ``alu0_a``, entry Waddr
2     ALU0_B     register file ``alu0_b``
3     ALU1_A     register file ``alu1_a``
4     ALU1_B     register file ``alu1_b``
5     MUL0_A     register file ``mul0_a``
6     MUL0_B     register file ``mul0_b``
7     MUL1_A     register file ``mul1_a``
8     MUL1_B     register file ``mul1_b``
9     DIV_A      register file ``div_a``
10    DIV_B      register file ``div_b``
11    OUT        append the halfword to the outbound stream
12    SP0        write the halfword at the bank 0 pointer, then advance
13    SP1        write the halfword at the bank 1 pointer, then advance
14    SP0PTR     load bits 8:0 of the value into the bank 0 pointer
15    SP1PTR     load bits 8:0 of the value into the bank 1 pointer
====  =========  ===================================================

Waddr is used only by the ten register-file codes.

4 Operations and results
========================

4.1 ALU
-------

Operands *a* and *b* are 16-bit two's complement values. Wrapping results are
taken modulo 2^16. Saturation clamps to the range -32768 to 32767 and sets the
overflow flag. The shift amount is *b*\ [3:0]. The operations are listed in the
following table.

====  ======  ====================================  ===================
Code  Name    Result                                Side effect
====  ======  ====================================  ===================
0     NOP     none, no write                        none
1     ADD     *a* + *b*, wrapping
2     SUB     *a* - *b*, wrapping
3     ADDS    *a* + *b*, saturating                 overflow if clamped
4     SUBS    *a* - *b*, saturating                 overflow if clamped
5     SHL     *a* shifted left by *b*\ [3:0]
6     SRA     *a* shifted right arithmetically
7     SRL     *a* shifted right logically
8     MIN     signed minimum of *a* and *b*
9     MAX     signed maximum of *a* and *b*
10    CMPLT   1 if *a* < *b* (signed), else 0       predicate := result
11    CMPEQ   1 if *a* = *b*, else 0                predicate := result
12    SEL     *a* if the predicate is 1, else *b*
13    MOV     *a*
14    --      as NOP
15    --      as NOP
====  ======  ====================================  ===================

Each ALU has its own predicate bit, reset to 0. A compare in word *k* sets it
at the end of *k*\ +1, so a SEL on the same ALU in word *k*\ +1 or later uses
it. The predicate holds until the next compare on that ALU. A compare sets the
predicate whatever its destination code.

4.2 Multiplier
--------------

The product *p* = *a* x *b* is the exact signed 32-bit product. The operations
are listed in the following table.

====  ======  ==============================================  ===================
Code  Name    Result                                          Side effect
====  ======  ==============================================  ===================
0     NOP     none, no write                                  none
1     MULQ    (*p* + 2^14) >> 15 (arithmetic), clamped to     overflow if clamped
              32767
2     MULL    *p*\ [15:0]
3     MULH    *p*\ [31:16]
====  ======  ==============================================  ===================

MULQ is the Q15 product rounded half up. Only -32768 x -32768 exceeds the
range, and it returns 32767.

4.3 Divider
-----------

Operation code 1 (DIV) divides *a* by *b* and code 0 does nothing. The
quotient is truncated toward zero. Special cases are listed in the following
table.

=======================  ===================  ========================
Case                     Quotient             Flag
=======================  ===================  ========================
*b* = 0, *a* >= 0        32767                divide-by-zero
*b* = 0, *a* < 0         -32768               divide-by-zero
*a* = -32768, *b* = -1   32767                overflow
DIV while busy           ignored              conflict
=======================  ===================  ========================

A DIV in word *k* is accepted when the divider is idle. It reads its operands
in cycle *k*, iterates in cycles *k*\ +1 to *k*\ +16 and writes the result
register at the end of *k*\ +16. The divider is busy for the words *k*\ +1 to
*k*\ +15, and a DIV in one of them is ignored: the running division completes
unchanged and the conflict flag is set. A DIV in word *k*\ +16 is accepted. The
result register is 0 after reset. A move from it in word *k*\ +16 still reads
the previous quotient, and a move in word *k*\ +17 reads the new one. The flags
of an accepted division are set when it completes.

4.4 Move lane and memory operations
-----------------------------------

The move lane copies one 16-bit value to its destination at the end of its own
cycle. A move whose destination is NONE does nothing. The sources are listed
in the following table.

====  ==================================================
Code  Source
====  ==================================================
0     stream word register, bits 15:0
1     stream word register, bits 31:16
2     scratchpad data register
3     divider result register
====  ==================================================

The memory operations are listed in the following table.

====  =======  ===========================================================
Code  Name     Effect
====  =======  ===========================================================
0     none
1     POP      the next inbound word is loaded into the stream word
                 register at the end of *k*\ +1
2     SPRD0    the halfword at the bank 0 pointer is loaded into the
                 scratchpad data register at the end of *k*\ +1, and the
                 pointer advances at the end of *k*
3     SPRD1    the same on bank 1
====  =======  ===========================================================

The stream word register (32 bits) and the scratchpad data register (16 bits)
hold their value until their next load and are 0 after reset. The move lane
reads them as they are at the start of its cycle, so a move in word *k*\ +1
still sees the value from before the read of word *k*.

5 Operand network
=================

5.1 Register files
------------------

Each unit reads two local register files, A and B, of ``RF_DEPTH`` entries by
16 bits. There are ten, named ``alu0_a``, ``alu0_b``, ``alu1_a``, ``alu1_b``,
``mul0_a``, ``mul0_b``, ``mul1_a``, ``mul1_b``, ``div_a`` and ``div_b``. Each
has one read port and one write port and is built in flops with one clock gate
per entry. Every entry is 0 after reset.

A specifier below ``RF_DEPTH`` reads that entry, and any other value reads
zero. A write whose address is ``RF_DEPTH`` or more changes nothing, but it
still occupies the file's write port (section 5.3).

``RF_DEPTH`` is a package constant of the RTL. It is set to 20 after trial
synthesis (section 11.1).

5.2 Bypass
----------

A read port returns an ALU's result bus instead of the stored entry when all
of the following hold for the word in that ALU's X stage:

* its operation writes (codes 1 to 13) and its destination is that register
  file,
* its write address equals the specifier and is below ``RF_DEPTH``,
* it wins the file's write port in that cycle (section 5.3).

Reads therefore see the register file after the ALU writes of the same cycle
and before the multiplier and move-lane writes of that cycle. A bypassed read
always equals what the next word would read from the file. The match uses
registered fields only, so the only late signal in the loop is the result bus
itself.

5.3 Crossbar and write priority
-------------------------------

The write sources in executed cycle *t* are the two ALUs (word *t*\ -1), the
two multipliers (word *t*\ -4) and the move lane (word *t*). Every register
file, ``OUT``, each scratchpad bank's data write and each pointer load takes
one write a cycle. When two or more sources write the same destination code in
one cycle, the first in the order alu0, alu1, mul0, mul1, move wins. Every
other write to that destination is dropped and sets the conflict flag. The
destination code alone decides a conflict, whatever the write addresses.

6 Memories
==========

6.1 SRAMs
---------

All six SRAMs are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind one wrapper
module (``alc_sram_256x32``), which ties A_DLY high and holds the BIST port
inactive. Their roles are listed in the following table.

=====================  ==================  ===================================
Instances              Role                Access
=====================  ==================  ===================================
``u_ibuf0, u_ibuf1``   inbound ping-pong   stream side writes, POP reads
``u_obuf0, u_obuf1``   outbound ping-pong  OUT pairs write, stream side reads
``u_spad0, u_spad1``   scratchpad banks    SP0 and SP1 write, SPRD0 and SPRD1
                                           read
=====================  ==================  ===================================

A bank changes owner only as a whole. The cluster side issues no SRAM access in
a frozen cycle. A read whose data register load falls in a later executed
cycle is taken from the SRAM output, which holds until that SRAM's next
access.

6.2 Inbound stream
------------------

Inbound words are stored and popped in arrival order. After a compute reset
both inbound banks are empty and belong to the stream side, which fills
``u_ibuf0`` first and then alternates.

When the beat that carries the first word of a bank is taken, the bank
latches the inbound threshold in use (*T*\ :sub:`in`, 1 to 256 words). When a
word is the first of a frame, the inbound frame length in use (*L*\ :sub:`in`,
1 to 65536 words) is latched for that frame in the same way. The bank passes to
the cluster when it holds *T*\ :sub:`in` words, or when the word just written
ends the frame. The frame count restarts at the end of a frame and not when a
bank passes, so a frame longer than the threshold spans several banks.

The cluster pops the passed banks in the order in which they passed. A bank
returns to the stream side at the end of the executed cycle that loads its last
popped word into the stream word register, so a freeze between the last pop
and that load cannot lose the word.

6.3 Outbound stream
-------------------

OUT halfwords are packed in pairs, the first into bits 15:0 and the second
into bits 31:16 of an outbound word. After a compute reset both outbound banks
are empty and belong to the cluster, which fills ``u_obuf0`` first and then
alternates.

When the first word enters a bank, the bank latches the outbound threshold in
use (*T*\ :sub:`out`, 1 to 256 words). The first halfword of a frame latches
the outbound frame length in use (*L*\ :sub:`out`, 1 to 65536 halfwords) for
that frame. When the frame's last halfword is the first of a pair, the word is
completed with zero in bits 31:16. The bank passes to the stream side when it
holds *T*\ :sub:`out` words, or when the frame's last word has been written.
It passes at the end of the executed cycle of the ``OUT`` write that completes
it (section 5.3).

The stream side presents the passed banks in order on ``sout_*``. A bank
returns to the cluster once its last word has left the SRAM for the output
buffer.

6.4 Scratchpad
--------------

Each scratchpad bank is addressed in halfwords by a 9-bit pointer. Halfword
*h* is bits 15:0 (for even *h*) or 31:16 (for odd *h*) of SRAM word
*h*\ [8:1]. Each access (SP0 or SP1 write, SPRD0 or SPRD1 read) uses the pointer
as it is at the start of the cycle and then advances it. The pointer advances
to the bank's lower bound when it equals the upper bound, and otherwise to
pointer + 1 modulo 512. The bounds are ring settings, and the pointers are 0
after reset.

A pointer load (SP0PTR, SP1PTR) takes effect at the end of its cycle and wins
over the advance of an access in the same cycle. That access still uses the
old pointer. This is not a conflict.

A read and a write that meet on one bank in one cycle form a single access at
the pointer. The halfword is written, the read returns the value just written,
the pointer advances once and the conflict flag is set.

7 Flow control and freeze
=========================

The execution pipeline advances only in cycles that execute a word. A cycle is
frozen when any of the following holds at its start:

#. the issue register holds no valid word,
#. the word in the issue register pops and the cluster has no unpopped inbound
   word in a passed bank,
#. a write to ``OUT`` is due in the cycle (an ALU in X, a multiplier in M4 or
   the move lane of the issued word targets it) and the cluster holds no
   outbound bank to take it.

In a frozen cycle every stage, unit, predicate, pointer, flag and memory data
register holds, no register file or memory is written, and no side effect
happens twice. The queue and the stream sides keep working. The freeze is
decoded from registered state at the start of the cycle and drives the clock
gate enables of the pipeline and the stall flop.

A result therefore lands only when later words execute. A program flushes its
last results with four NOP words after its last multiply and sixteen after its
last divide.

8 Register ring
===============

8.1 Map
-------

The ring is a serial chain through the four clusters on ``clk_ring``. Each
cluster holds an 87-bit shift register (``RING_BITS``) and an 87-bit settings
register in the ring domain. The fields are given in the following table.
Bit 0 is the bit next to ``ring_out``.

=======  ===================  ===========  ==========================================
Bits     Field                Reset        Meaning
=======  ===================  ===========  ==========================================
8:0      sp0_lower            0            bank 0 lower bound (halfword)
17:9     sp0_upper            511          bank 0 upper bound
26:18    sp1_lower            0            bank 1 lower bound
35:27    sp1_upper            511          bank 1 upper bound
43:36    in_threshold         255          inbound threshold less one (1 to 256 words)
51:44    out_threshold        255          outbound threshold less one
67:52    in_frame             65535        inbound frame length less one (words)
83:68    out_frame            65535        outbound frame length less one (halfwords)
84       overflow             0            capture: flag; update: 1 clears it
85       divide_by_zero       0            capture: flag; update: 1 clears it
86       conflict             0            capture: flag; update: 1 clears it
=======  ===================  ===========  ==========================================

Bits 84 to 86 of the settings register are clear requests and are never read
back. A capture loads the three synchronized flags there instead.

8.2 Operation
-------------

At each rising edge of ``clk_ring`` outside a ring reset the ring does the
following.

* ``ring_capture`` high: the shift register loads the three synchronized flags
  and bits 83:0 of the settings register (as they were before this edge).
* otherwise ``ring_shift`` high: the shift register moves one bit toward
  ``ring_out`` and takes ``ring_in`` into bit 86.
* ``ring_update`` high: the settings register takes the shift register as it
  was before this edge, and the update toggle flips.

``ring_out`` is bit 0 of the shift register. Values are shifted in least
significant bit first. The four ring inputs act at the edge that samples them
and have no input flop of their own, so a chain of clusters stays aligned bit
for bit.

8.3 Settings in use
-------------------

The compute side keeps its own copy of the settings, the settings in use. It
captures the ring's settings register when the synchronized update toggle
changes and once after a compute reset, and it loads the defaults of section
8.1 once after a ring reset, at the edges that section 10.2 gives. While it
sees the ring in reset (section 10.2), which lasts until the ring's registers
have cleared and been released, it ignores the toggle, and a load after a
compute reset takes the defaults. The captured clear bits clear their flags
once, and a load of the defaults clears none. A clear acts at the ``clk`` edge
at which the settings in use load, and a flag set at that same edge stays set.

Away from a ring reset, whose own counts are given in section 10.2, an
update is in use at most four ``clk`` cycles after the ``clk_ring`` edge
that made it. A clear is seen by a capture three or more ``clk_ring`` edges
after that update edge. A flag set in the compute domain is seen by a capture
at the third ``clk_ring`` edge after it is set or later. An earlier capture may
see either value.

9 Flags
=======

Three sticky flags live in the compute domain and are 0 after a compute reset.

==============  =====================================================
Flag            Set by
==============  =====================================================
overflow        a clamped ADDS, SUBS or MULQ, and -32768 / -1
divide_by_zero  an accepted DIV with *b* = 0
conflict        a write dropped by priority, a scratchpad read and
                write on one bank in one cycle, a DIV while busy
==============  =====================================================

A flag is set whether or not the result is written. ALU overflow is set in
the X stage, MULQ overflow when the product lands, the divider's flags when the
division completes, and a conflict in the cycle of the dropped write or of the
ignored DIV. A flag that is set and cleared in the same cycle stays set. Each
flag crosses to ``clk_ring`` through a two-flop synchronizer.

10 Clocks, resets and test
==========================

10.1 Clocks and modes
---------------------

The clocks are listed in the following table.

=========  ============  =============  ===========  ===================
Clock      Port          func           shift        Relation
=========  ============  =============  ===========  ===================
compute    ``clk``       7.5 ns         40 ns
ring       ``clk_ring``  40 ns          40 ns        asynchronous to clk
=========  ============  =============  ===========  ===================

Either clock may run slower than its rated period, provided that four ``clk``
periods stay shorter than one ``clk_ring`` period. ``clk_ring`` may stop while
``clk`` runs. The settings in use and the flags are kept, and the ring goes on
from where it stopped.

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). Every flop is a scan flop. Chains 0 to 8
run on ``clk`` and chain 9 on ``clk_ring``, each of at most about 600 flops,
stitched by placement. Nine chains on ``clk`` keep each below 600 flops at a
depth of 20 (about 5,200 flops). No chain ends on the first stage of a synchronizer.
Clock gates are sg13g2_slgcp_1 behind the wrapper ``alc_clock_gate``, with the
test enable on ``scan_en``. ``test_mode`` bypasses the reset synchronizers.
Synchronizers are the wrapper ``alc_sync``.

10.2 Resets
-----------

Each domain has its own active-low reset, asserted asynchronously and released
through an ``alc_sync`` in that domain, which ends the reset at the second
rising edge after the pin rises.

The compute reset acts in two forms, listed in the following table. The
clocked form comes from a second two-flop synchronizer, which samples
``rst_n`` as data, so it is asserted as well as released at a rising ``clk``
edge. Its clear reaches the registers on a path timed from that edge, and no
SRAM input changes between edges when ``rst_n`` falls.

==========  ===============================================  ===================================
Form        Registers                                        Clears them
==========  ===============================================  ===================================
at once     ``vliw_stall``, ``sin_ready`` and ``sout_valid``  when ``rst_n`` falls
            flops
clocked     every other register of the compute domain,      in the cycle that starts at the
            register files included                          second rising ``clk`` edge after
                                                             ``rst_n`` falls (third if the
                                                             synchronizer resolves late)
==========  ===============================================  ===================================

``rst_n`` must stay low for at least two ``clk`` periods, so that a rising
``clk`` edge samples it low clear of the synchronizer's setup and hold window
and the clocked form is asserted. Until it acts, the queue, the pipeline and
the stream banks keep working on what they hold. No word presented after
``rst_n`` falls is taken, because the form asserted at once also gates the
valid bit of the port register. Words taken before may still execute, and
their register-file, scratchpad and ``OUT`` writes may be done or lost. A beat
that the source presents, or the sink takes, while the port shows the reset
may be taken or sent inside and is lost with the reset. Every scratchpad
halfword that no word taken before ``rst_n`` fell was writing keeps its value.

Both forms end at the second rising edge after ``rst_n`` rises. Each
synchronizer may end its form one edge later if ``rst_n`` rises within its
setup window, and the ports then open at the seventh or, with the clocked
form late, the eighth rising edge. Releases 1.0 to 1.9 take the whole
compute reset at once (section 22).

A compute reset alone empties the queue, the pipeline and all four stream
banks, and returns every register file entry, predicate, pointer, data
register, the divider and the three flags to 0. Words and stream data in
flight are lost. A compute reset also restarts both frame counts, so the next
inbound word and the next ``OUT`` halfword each start a frame. SRAM contents
are not reset, so a scratchpad halfword read before it has been written
returns an undefined value. Every clock gate is open while its domain is in
reset, so gated registers take their reset values whatever their power-up
state. The clocked form also disables every SRAM from the edge after it is
asserted, because the clears reach the SRAM address, data and mask inputs
through the datapath, which can take more than a cycle. The ring keeps its
shift and settings registers. The settings in use are captured from the ring's
settings register at the third rising ``clk`` edge after ``rst_n`` rises
(fourth with the clocked form late), or loaded with the defaults if the
compute side sees the ring in reset then (defined below). While the domain is
in reset and for four cycles after that capture, ``vliw_stall`` is high,
``sin_ready`` is low and ``sout_valid`` is low. The window lets a ring update
that collides with the capture reach the settings in use before any bank
latches a threshold.

The ring reset also acts in two forms on ``clk_ring``, listed in the
following table. The clocked form is asserted two edges after the form
asserted at once and released with it, so the registers that the compute
side reads change only at ``clk_ring`` edges. For a short ring reset that
edge comes after ``rst_ring_n`` has risen.

==========  ===============================================  ===================================
Form        Registers                                        Clears them
==========  ===============================================  ===================================
at once     the flag synchronizers, and the copy of shift    when ``rst_ring_n`` falls
            register bit 0 that drives ``ring_out``
clocked     the shift register, the settings register and    in the cycle that starts at the
            the update toggle                                second rising ``clk_ring`` edge
                                                             after ``rst_ring_n`` falls (third
                                                             if the synchronizer resolves late)
==========  ===============================================  ===================================

The compute side sees the ring reset through two synchronizers on ``clk``,
and it clears none of its own registers. One samples ``rst_ring_n`` as data
and times the load of the defaults after the rise. The other samples the
ring's form asserted at once, which ends only after the clocked form has
cleared the ring's registers. The compute side sees the ring in reset from
the second rising ``clk`` edge after ``rst_ring_n`` falls until the second
rising ``clk`` edge after the form asserted at once ends, which is at the
second rising ``clk_ring`` edge after ``rst_ring_n`` rises (each synchronizer
may take one edge more). It follows the update toggle only outside that
span, so it stops and starts at a ``clk`` edge and never reads the ring's
registers before or while they clear. These two synchronizers, the flop
that times the load of the defaults, and the toggle synchronizer and its
follower take no compute reset, so a compute reset never changes what the
compute side sees of the ring.

A ring reset alone makes ``ring_out`` 0 at once and returns the shift
register, the settings register and the update toggle to the values of section
8.1. The ring still acts on its inputs at the first rising ``clk_ring`` edge
after ``rst_ring_n`` falls, where a shift moves the shift register behind
``ring_out`` and an update loads whole settings. From the next edge it ignores
its inputs until the third rising ``clk_ring`` edge after ``rst_ring_n`` rises
(fourth if its synchronizer resolves late), which is the first edge that acts.
An update that must not be lost is therefore made from the fourth edge. The
compute side keeps running on its settings in use. It takes an update whose
capture edge is at or before the second rising ``clk`` edge after
``rst_ring_n`` falls (third if the synchronizer resolves late), drops later
ones, and loads the defaults at the third rising ``clk`` edge after
``rst_ring_n`` rises (fourth if the synchronizer resolves late). Throughout a
ring reset the settings in use are therefore the old settings or those of an
update made before it or at its first ``clk_ring`` edge, each whole, and a
flag is cleared by that update's request or not at all. From the defaults load
until an update the settings in use are the defaults, as the ring's settings
register is once it has cleared, also when a compute reset's capture comes
before that clear. The ring acts again only after the compute side follows the
toggle again, so every later update comes into use as section 8.3 gives. A
bank fill or a frame in progress keeps the threshold and length that it
latched. The flags are kept in the compute domain, but their synchronizers
into ``clk_ring`` are reset with the ring, so a capture at the third or fourth
``clk_ring`` edge after ``rst_ring_n`` rises reads the three flags as 0, and a
capture from the fifth edge on reads the kept flags (each one edge later if
the synchronizer resolves late).

``rst_ring_n`` must stay low for at least two ``clk`` periods, so that the
compute side sees it, and over at least one rising ``clk_ring`` edge that
comes 2 ns or more after it falls and 2 ns or more before it rises. The late
synchronizer then counts that edge and the form asserted at once still holds
at it, so the clocked form is asserted an edge before both forms are released.
The compute side follows the update toggle without a reset, so at power-up
``rst_ring_n`` must stay low over at least two rising ``clk_ring`` edges, and
``rst_n`` low until the fourth rising ``clk`` edge after the second of them.

A ring update at a ``clk_ring`` edge in the ``clk`` cycle that ends at the
third rising edge after ``rst_n`` rises can leave a mix of old and new
settings in that capture, which the capture of the update replaces three or
four edges later, inside the port window. A ring reset asserted from three
``clk`` periods before that edge to two after it can drop the second capture
and leave the mix in use until the ring reset ends, so the chip must not
assert ``rst_ring_n`` then while such an update can occur.

With ``test_mode`` = 1 the synchronizers are bypassed, so each reset reaches
its registers directly and ends when its pin rises. The chip then releases
``rst_n`` and ``rst_ring_n`` clear of the edges of the clocks that they reset,
and asserts each of them from 1.0 ns after a rising ``clk`` edge to 3.5 ns
before the next one. ``rst_ring_n`` then also reaches the load of the settings
in use directly, so it is released in that window too. Falling in that window,
``rst_n`` disables every SRAM by the next edge while each SRAM input holds
past the edge before, and ``rst_ring_n`` turns the load of the settings in use
to the defaults and the flag clears off by the next edge while their inputs
hold past the edge before, at both corners. Every other rule of this section
holds, with the edge counts that follow.

* A compute reset alone: the settings in use are captured from the ring's
  settings register at the first rising ``clk`` edge after ``rst_n`` rises.
  ``vliw_stall`` is high, ``sin_ready`` low and ``sout_valid`` low while
  ``rst_n`` is low and for four cycles after that capture, and the ports
  open at the fifth rising edge after ``rst_n`` rises. A word or beat
  presented before then is ignored. The ring and its settings register are
  kept.
* A ring reset alone: the ring ignores its inputs while ``rst_ring_n`` is
  low, and the first rising ``clk_ring`` edge after ``rst_ring_n`` rises
  acts, so a shift at that edge moves the shift register. The compute side
  keeps running on its settings in use while ``rst_ring_n`` is low and
  ignores the update toggle. At the first rising ``clk`` edge after
  ``rst_ring_n`` rises it loads the defaults of section 8.1, and an update
  that acts at a ``clk_ring`` edge after the rise comes into use as any
  update does (section 8.3). From that edge on the defaults are in use: a
  scratchpad access in the ``clk`` cycle that starts at that edge advances
  its pointer by the default bounds (section 6.4). A bank fill or a frame in progress keeps the threshold
  and length that it latched, and no compute port closes, since the compute
  side is not in reset. A capture at the first or second ``clk_ring`` edge
  after ``rst_ring_n`` rises reads the three flags as 0, and a capture from
  the third edge on reads the kept flags.

With ``test_mode`` = 0 the edge counts are those given above.

11 Sizes, floorplan and clocking
================================

The macro is one flat level with no hardened block inside it, so its own
sign-off timing is already flat and a separate flat timing run across a
hierarchy has nothing to add.

11.1 Size
---------

The requirements estimate 31,000 cells at ``RF_DEPTH`` = 16 and accept any
depth from 12 to 20 after trial synthesis. The trial synthesis of the complete
RTL (runs 001 to 003) gave the counts in the following table, without buffers
and tie cells and before scan replacement.

=========  ======  ====================
Depth      Cells   Standard-cell area
=========  ======  ====================
12         14,085  306,627 um2
16         15,410  346,017 um2
20         17,212  385,253 um2
=========  ======  ====================

One register-file entry therefore costs about 400 cells and 9,800 um2, close
to the planned 330 cells, but the rest of the cluster is about half the size
that the estimate assumed. Every depth lies far below 31,000 cells, so the
depth is set to 20, nearest the estimate, and the planned size is corrected to
about 17,200 cells. The design is neither padded nor cut to meet the old
figure. The 16-tap FIR needs no more than nine live values in any register
file, so every depth in the range serves it, and the extra entries serve
kernels with more register pressure.

11.2 Floorplan
--------------

The outline is 1.3:1, wider than tall, at 56% starting utilization (standard
cells and SRAMs over the core area), fixed at RTL freeze. It is derived in the
following table from the synthesized area at depth 20 (run 012).

=============================  ====================  ============
Step                           Width x height (um)   Area (um2)
=============================  ====================  ============
Standard cells, scan flops                           392,854
Six SRAMs                                            296,931
Core at 56%, 1.3:1             1265.40 x 973.40      1,231,759
Core on the site grid          1265.76 x 975.24      1,234,420
Die, margins 14.88 and 15.12   1295.52 x 1005.48     1,302,619
=============================  ====================  ============

The core on the site grid gives 55.9% at the floorplan. Repair, the clock
trees and hold buffers raise it to 67.0% in the routed layout (run full3). The six SRAMs (416.64
x 118.78 um each, 296,931 um2 together) are placed as three stacked pairs whose
pin edges face a shared channel that holds the wrapper registers and bank
selects. The inbound pair sits in the south-west corner and the outbound pair
in the south-east corner, beside their stream pins. The scratchpad pair sits at
the north edge, centred. The SRAMs block Metal1 to Metal4, so vertical traffic
goes round the pairs.

The ten register files and both ALUs form one central region, because both
ALU result buses reach all ten read ports and the crossbar in one cycle. The
multipliers sit west and east of it, the divider and the ring near the west
edge, and the queue behind the west pins. The stream logic lies in the south
pocket between the two corner pairs.

Signals use Metal1 to Metal5, and TopMetal2 is left to the chip. The power
grid as built is listed in the following table (sizes in um, pitch between
stripes of one net).

================  =====  =====  ===================  =====================================
Layer             Width  Pitch  Count                Position
================  =====  =====  ===================  =====================================
Metal1 rails      0.44   7.56   259, VDD and VSS     every row edge, across the core
                                alternating
TopMetal1 straps  4.0    100    12 VDD, 13 VSS       vertical over the core height, VSS
                                                     centred at x = 39.88 + 100 *n*, VDD
                                                     at x = 89.88 + 100 *n*
Metal5 stripes    1.6    22.68  6 VDD and 5 VSS      horizontal, over the SRAMs only
                                per SRAM
================  =====  =====  ===================  =====================================

The TopMetal1 straps are the block's supply pins ``VDD`` and ``VSS``, and the
chip joins them from TopMetal2 through TopVia2 cuts. Each rail reaches every
strap of its net that crosses it through a stacked via of ten cuts on each of
Via1 to Via4 and four TopVia1 cuts, about 9 ohm in all. The stacks pass
through small Metal5 pads, but no Metal5 stripe runs over the rows, because a
stripe parallel to the rails blocks their stacks and leaves rails unconnected
(run 004). Over each SRAM the Metal5 stripes cross the upright Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the four or five straps of
their net above. The Metal5 pitch is six rows, which puts two VDD stripes over
the 38.8 um ``VDD!`` band of every SRAM.

The grid is sized for the sign-off power of 23.2 mW at 1.2 V and the typical
corner (run full3), which is 19.3 mA on each net. Sign-off limits the static
drop to 3% of the supply (36 mV) per net. The chip has the same 3% in all, so
the block plans for 1% (12 mV), with 6 mV for the rails and their stacks and
6 mV for the straps. The Metal5 stripes are given 6 mV as well, because SRAM
current does not pass through the rails. The sheet resistance and the average
current limit of each layer are the RESISTANCE RPERSQ and DCCURRENTDENSITY
values of the kit's technology LEF
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``, with
the same values in the flow's copy). They are listed in the following table.

==============  ============  =============  =============
Layer           Resistance    Current limit  Minimum width
==============  ============  =============  =============
Metal1          0.135 ohm/sq  1 mA/um        0.16 um
Metal5          0.103 ohm/sq  2 mA/um        0.20 um
TopMetal1       0.021 ohm/sq  15 mA/um       1.64 um
Via1 to Via4    20 ohm/cut    0.4 mA/cut
TopVia1         4 ohm/cut     1.4 mA/cut
==============  ============  =============  =============

The cells draw 20.6 nA/um2 on average over the 937,489 um2 of core outside the
SRAMs. Every rail feeds the two rows beside it, so an even load would put
15.6 uA on 100 um of rail and 1.53 mA on the 100 um band of one strap. The
sizing uses instead the busiest rail segment and the busiest strap band found
in the per-instance power of run full3. An SRAM accessed in every cycle at 133 MHz draws
4.19 mA (37.7 pJ per access in its typical library), and half of it is taken
to enter each of the two VDD stripes over its ``VDD!`` band. Under the
sign-off workload the six SRAMs drew only 0.08 mW together.

A rail segment between two straps is fed at both ends and drops I r P / 8
along its length and I x 9 ohm in the stack, for a segment current I, a rail
resistance r per um and a strap pitch P. A strap is taken to be fed by the chip
only at its north and south ends, 976 um apart. The longest free end of a
Metal5 stripe is 86.5 um beyond its last strap (outbound SRAMs, east side), fed
through one row of four TopVia1 cuts. The results are listed in the following
table (widths in um, drops and limits per net).

================  =====  =================  =======  ===================  ===============  ===========
Layer             Width  Load               Drop     Limit for 6 mV       Current, limit   Margin
================  =====  =================  =======  ===================  ===============  ===========
Metal1 rails      0.44   74 uA per 100 um   0.95 mV  strap pitch up to    37 uA, 0.44 mA   3.6 x pitch
                                                     357 um
TopMetal1 straps  4.0    2.42 mA per strap  1.55 mV  width from 1.03 um,  1.21 mA, 60 mA   3.9 x width
                                                     pitch up to 387 um
Metal5 stripes    1.6    2.10 mA per        1.90 mV  width from 0.36 um   0.69 mA, 3.2 mA  4.4 x width
                         stripe
================  =====  =================  =======  ===================  ===============  ===========

The strap pitch is therefore limited by the rails to 357 um, and the strap
width by the layer minimum of 1.64 um rather than by the drop. The built grid
drops 2.5 mV (0.21%) from the ends of the straps to the cells, and every
current stays below a quarter of its limit. A band over an SRAM pair that is
accessed in every cycle carries up to 2.1 mA more, which raises the strap drop
to about 3 mV. The straps keep the 100 um pitch because it places four or more
straps of each net over every SRAM for its Metal5 stripes, and the 4 um width
takes two TopVia2 cuts of the chip side by side. Sign-off full3 measured
0.815 mV on VDD with every strap held ideal, below the 0.95 mV of the rail
estimate.

11.3 Timing budgets
-------------------

The critical loop runs from an ALU operand register through the ALU, the
result bus to the farthest bypass mux and into an operand register. At the
slow corner it has the 7.5 ns period less 0.225 ns of uncertainty, with a 5%
late derate on the data path and a 5% early derate on the capture clock, less
clock-to-output and setup.

SRAM read data arrives 5.20 ns after the clock at the slow corner, 5.46 ns with
the derate, which leaves about 1.1 ns for a two-way select and setup. SRAM
inputs need 0.97 ns of hold at the slow corner and 0.40 ns at the fast corner
against about 0.31 ns and 0.14 ns of register clock-to-output. The SRAM clocks
are therefore planned to arrive early by an offset, and the remainder is
repaired with delay cells (up to about two per input pin, 432 pins).

``sout_ready`` drives the load enable of the output register and has
7.5 - 3.0 - 0.225 = 4.3 ns before derate.

11.4 Clock trees
----------------

``clk`` enters on the west edge at y = 717.78 um and reaches 5,191 register
clock pins and the six SRAM clock pins. 5,010 of the registers sit behind the
227 clock gates (201 gates of 16 registers, 7 of 32 and 19 of 33 to 156), so
the upper tree drives 227 gates, 181 free registers and, through early taps,
the SRAMs. ``clk_ring`` enters at y = 440.58 um and reaches 183 registers and
the two clock gates of the ring's settings. Three limits bind both trees:
a fanout of at most 8 on every net (the kit's Liberty, clock nets included),
at most 150 ps of slew at a register clock pin at the typical corner, and a
port register within 0.1 ns of the mean clock arrival, so that the port
budgets hold for every register of a port.

The buffers of the kit are listed in the following table with their typical
figures, the slope being the rise of the output slew per fF of load at an
input slew of 97 ps.

=============  ========  ==========  ============  =========
Cell           Input     Slope       Load at 100   Area
               pin       (ps/fF)     ps (fF)       (um2)
=============  ========  ==========  ============  =========
sg13g2_buf_1   2.3 fF    3.83        21            7.3
sg13g2_buf_2   2.6 fF    1.88        44            9.1
sg13g2_buf_4   3.7 fF    0.92        84            14.5
sg13g2_buf_8   8.6 fF    0.47        175           23.6
sg13g2_buf_16  17.1 fF   0.24        348           45.4
=============  ========  ==========  ============  =========

A leaf drives at most eight register clock pins of 2.94 fF, which is 23.5 fF,
and its wire. Leaves aim at 100 ps, two thirds of the limit, which leaves room
for the resistance of the wire and for the spread of the corners. sg13g2_buf_1
then drives no wire at all beside a full cluster, so it is left out of the
trees. sg13g2_buf_2 serves clusters of a few sinks, sg13g2_buf_4 clusters
with up to 60 fF of wire and sg13g2_buf_8 up to 150 fF. The clock nets run on
Metal4 and Metal5, whose resistance is 0.63 and 0.68 ohm/um against 1.54 on
Metal3, and whose capacitance is 0.17 and 0.09 fF/um. Eight sinks spread over
a span *D* take about 2.5 *D* of wire, so sg13g2_buf_8 allows a span of about
450 um and sg13g2_buf_4 of about 200 um. The span is set to 250 um. Spans of
100 to 200 um gave 1,027 to 1,520 buffers and 137 to 194 ps of skew, and
300 um gave 183 ps (run 021). Each root is an sg13g2_buf_16, and the trunk takes
sg13g2_buf_8 and sg13g2_buf_16, which cross the core with the least delay per
millimetre. The root of ``clk`` stands about 130 um from its pin. The root of
``clk_ring`` stands near the middle of its registers, about 600 um from its
pin, so the chip's driver sees that wire (about 80 fF) at the pin.

Every clock net above the leaves is routed with double spacing (non-default
rule), which lowers its coupling and the spread of its delay. The tree builder
balances the branches behind the gates against the free registers and keeps
its own skew under 0.10 ns. The gates are the fifth to seventh cell on the way
from the pin, placed near their registers, and each drives its own leaves. The SRAM
clocks leave the tree while it is built and are then hung on the upper tap
whose latency lies nearest 0.6 ns before the mean register arrival, which
covers most of the hold of their inputs (section 11.3).

The trees as built (run 021) are listed in the following table, with
latencies at the slow corner.

==================  =========================  ===================
Figure              ``clk``                    ``clk_ring``
==================  =========================  ===================
Buffers             949                        47
sg13g2_buf_16       117                        11
sg13g2_buf_8        328                        33
sg13g2_buf_4        416                        2
sg13g2_buf_2        88                         1
Leaves              763, 6.8 sinks each        33, 5.5 sinks each
Register depth      7 or 8 cells               5 cells
Latency, mean       1.498 ns                   0.989 ns
Skew                0.148 ns
Port registers      within 0.069 ns of the     within 0.023 ns
                    mean
Clock slew, typ     67 ps at most
==================  =========================  ===================

12 Verification
===============

The reference model (``model/``) executes programs word by word and produces
the expected outbound stream and flags. The testbench (``tb/``) is
self-checking, reads the model's vectors from ``tests/cases/`` and compares
every outbound word and the flags read through the ring. Its runs are listed in
``doc/design_review.rst`` against the cases that they cover.

13 RTL freeze
=============

The RTL is frozen at commit a6bb13f, together with the outline of section
11.2 (core 1265.76 x 975.24 um, die 1295.52 x 1005.48 um). The whole sign-off
of that RTL passed (run full3, ``runs/015-views-and-reset-gates.rst``). A
later change of the RTL needs a reason from a report, a review finding or a
failing test, stated in its commit.

13.1 Functional ECO of release 1.1
----------------------------------

Release 1.1 corrects the settings reload after a ring reset with
``test_mode`` = 1 (section 10.2) as a functional ECO of the routed 1.0
layout. The RTL of a6bb13f stays in ``rtl/``, and the fix and its tests are
patches in ``eco/`` that make applies to a copy. The reload read the output of
``u_ring_clk_sync``, which rises one or two edges after the bypassed reset
has already set ``ring_started_q``. It now reads the compute domain's ring
reset (``ring_reset_clk_n``), which equals that output with ``test_mode`` = 0,
so func mode does not change.

The patched RTL is synthesized, and the endpoints whose logic differs are
found by simulating both netlists from the same random register states. In
the 1.0 database one input pin of the reload gate moves from the
synchronizer's net to the net of the existing bypass mux, which gives every
endpoint the patched logic. No cell is added, resized or moved, so the ECO
changes metal only, and only the two nets of that pin are routed again.

14 Dense derivative (release 1.2)
=================================

14.1 Sources and outline
------------------------

``alc_cluster_dense`` is a second hard macro of the release 1.1 logic in a
smaller outline, which the chip can place instead of the 1.1 macro. It keeps
the cell name ``alc_cluster``, its ports, their edges and their order. Its
sources are ``rtl/`` with ``eco/rtl.patch`` applied, exactly the RTL and
testbench of release 1.1. It is laid out from that RTL through every stage of
the 1.0 flow in a build folder of its own, with its settings in
``flow/dense.tcl``, which sources ``flow/settings.tcl`` and sets only what
differs. Releases 1.0 and 1.1 are not touched.

The outline is derived in the following table from the same synthesized area
as section 11.2, at 65% starting utilization and the same aspect and margins.

=============================  ====================  ============
Step                           Width x height (um)   Area (um2)
=============================  ====================  ============
Standard cells, scan flops                           392,854
Six SRAMs                                            296,931
Core at 65%, 1.3:1             1174.60 x 903.54      1,061,208
Core on the site grid          1174.56 x 903.42      1,061,121
Die, margins 14.88 and 15.12   1204.32 x 933.66      1,124,425
=============================  ====================  ============

The core is 2,447 sites wide and 239 rows high. The height is rounded down to
whole rows, not up, because 240 rows give a die of 1,128,978 um2, above the
bound of 1,125,000 um2. The die is 13.7% smaller than that of release 1.1.
The 1.1 netlist, measured at the floorplan stage, gives 65.2%.

14.2 Floorplan
--------------

The arrangement of section 11.2 is kept: the inbound pair in the south-west
corner, the outbound pair in the south-east corner beside their stream pins,
and the scratchpad pair centred at the north edge, each pair with its pin
edges facing a 51.32 um channel. The macro script places the pairs from the
core outline, so only the outline changes. The regions left for standard
cells are listed in the following table with their rows outside the halos
(10 um beside and 5 um above and below each SRAM). The cell area of each
region is that of the routed 1.0 layout (526,481 um2 in all after repair, trees
and hold buffers, ``scripts/region_use.py``, run 027), and the use is that
area over the region's rows if every cell kept its 1.0 region.

====================  ==================  =========  ==================  =========  ========  ========
Region                1.0 size (um)       1.0 rows   Dense size (um)     Dense      1.0       Dense,
                                          (um2)                          rows       cells     1.0
                                                                         (um2)      (um2)     share
====================  ==================  =========  ==================  =========  ========  ========
South pocket          412.48 x 293.88     120,056    321.28 x 293.88     93,512     65,992    70.6%
Inbound channel       426.64 x 41.32      16,127     426.64 x 41.32      16,127     12,398    76.9%
Outbound channel      426.64 x 41.32      16,127     426.64 x 41.32      16,127     11,445    71.0%
Central band          1265.76 x 385.30    483,242    1174.56 x 313.48    364,067    296,783   81.5%
Scratchpad channel    436.64 x 41.32      16,505     436.64 x 41.32      16,505     9,428     57.1%
North-west corner     414.32 x 296.06     122,158    368.72 x 296.06     108,713    67,984    62.5%
North-east corner     414.80 x 296.06     122,300    369.20 x 296.06     108,855    62,452    57.4%
All regions                               896,515                        723,906    526,481   72.7%
====================  ==================  =========  ==================  =========  ========  ========

The south pocket keeps 321 um of rows between the corner pairs for the stream
logic and the 68 south pins. The central band keeps 82 rows (101 in 1.0)
between the south pairs and the scratchpad pair. At its 1.0 share it would be
81.5% full, so about 30,000 um2 of its cells move into the pocket and the two
north corners, which join the band along their full width. Levelled, the
rows are about 73% full in the routed layout, against 58% in release 1.1,
and the band and the channels end above that. Global placement sees about
497,000 um2 of cells after the scan swap (release 1.0), 69% of the rows, so
its target density is raised from 0.65 to 0.75. Where the cells go is the
placer's choice, so the use of every region is measured after repair, the
trees and hold buffers on each trial (``scripts/region_use.py``). The pair
channels hold the wrapper registers beside their SRAM pins and run fuller
than the rest, which is judged by the detailed route rather than capped.

Two other arrangements were derived and not taken. Putting the scratchpad pair
in the north-east corner above the outbound pair joins the two north corners
into one region of 748 x 296 um, but adds no rows, moves the scratchpad
channel from about 220 um to about 600 um from the middle of the band, where
the move lane and the register files sit, and closes the east side to vertical
wiring from bottom to top. Narrowing the pair channels from 51 to 40 um would
give the band three more rows, but the channels already hold their wrapper
registers and bank selects at 71 to 77% in release 1.1, and these registers
would move into the pocket and the band. Section 11.2's arrangement keeps the
scratchpad nearest the band and every channel at its 1.0 size.

14.3 Routing channels
---------------------

The SRAMs block Metal1 to Metal4, so all vertical wiring between the south
pins, the pocket, the band and the north edge runs on Metal2 and Metal4
through the pocket and the two north corners, and horizontal wiring across the
band runs on Metal3 and Metal5. The global router keeps 35% of the Metal2
tracks, 50% of Metal3 and 85% of Metal4 and Metal5 (section 11.2 settings),
and the via stacks under each TopMetal1 strap take about nine Metal2 and nine
Metal4 tracks through the core height. The capacity of each cut line without
those columns is compared in the following table with the wires that cross
it in the routed 1.0 layout (``scripts/cut_demand.py``, run 027).

===========================  =======  =======  ==============  ==========  ==============  =======
Cut line                     1.0      Dense    Layers          Dense       1.0 wires       Dense
                             length   length                   tracks      across          use
                             (um)     (um)                     usable
===========================  =======  =======  ==============  ==========  ==============  =======
Top of the south pocket      412.48   321.28   Metal2, Metal4  212 + 515   238 + 207       61%
Foot of the north-west       414.32   368.72   Metal2, Metal4  247 + 599   174 + 181       42%
corner
Foot of the north-east       414.80   369.20   Metal2, Metal4  247 + 600   219 + 170       46%
corner
Band, beside the             385.30   313.48   Metal3, Metal5  373 + 634   335 + 245       58%
scratchpad pair
Mouth of the inbound         41.32    41.32    Metal3, Metal5  49 + 83     25 + 21         35%
channel
Mouth of the outbound        41.32    41.32    Metal3, Metal5  49 + 83     41 + 18         45%
channel
===========================  =======  =======  ==============  ==========  ==============  =======

Every cut keeps more than a third of its usable tracks free at the 1.0
demand. Metal2 at the top of the pocket carries more in release 1.1 than the
derivative keeps there, and the router moves that excess to Metal4. The
demand moves with the cells, so it is measured again on every trial, and the
congestion map is judged at global route, where no gcell edge may exceed its
tracks.

14.4 Pins
---------

The pins keep their edges, layers and order, and the pin script spreads them
over the new edges as in release 1.0 (section 11.2). Their spans and pitches
are listed in the following table.

==========================  ========  ==================  ==================  =============  =============
Edge and group              Pins      1.0 span (um)       Dense span (um)     1.0 pitch      Dense pitch
==========================  ========  ==================  ==================  =============  =============
West, above inbound pair    145       352.38 to 957.18    346.92 to 891.24    4.20 (10       3.78 (9
                                                                              tracks)        tracks)
South, stream in            34        457.92 to 632.16    458.88 to 585.60    5.28 (11)      3.84 (8)
South, stream out           34        663.84 to 838.08    619.20 to 745.92    5.28 (11)      3.84 (8)
==========================  ========  ==================  ==================  =============  =============

``clk`` moves from y = 717.78 to 675.78 um and ``clk_ring`` from 440.58 to
426.30 um. The west pins stay on Metal3 and the south pins alternate Metal2 and
Metal4. Every pin pitch stays at least eight tracks, so each pin keeps a
straight escape into the pocket or the band.

14.5 Power grid
---------------

The grid keeps the layers, widths and pitch of section 11.2. Its offset
moves so that no strap stands within 30 um beside the end of an SRAM pair,
where the wiring into the pair's channel turns and the nine tracks of a via
stack overflowed the scratchpad pair's west end (run 027, trial 1). The 12
VSS straps lie at x = 54.00 + 100 *n* (up to 1154.00 um) and the 11 VDD
straps at x = 104.00 + 100 *n* (up to 1104.00 um), 903 um long. The rails run
39.12 um beyond their first strap at the west edge, and the VDD rails 85.44 um
beyond their last at the east edge (90.76 um in 1.0). Every SRAM lies under
four straps of each net for its six VDD and five VSS Metal5 stripes.

The same 19.3 mA per net now flows through 19% less rail, so the load of a
rail rises from 74 to 92 uA per 100 um, and its drop between straps from
0.95 to 1.18 mV. The east free end of a VDD rail drops about 1.0 mV along
its 85 um and 1.1 mV in its stack (118 uA through 9 ohm). The last VDD strap
feeds a band of about 135 um and drops about 2.1 mV over its 903 um. The
Metal5 stripes reach at most 89.12 um past their last strap (inbound SRAMs,
VDD, west side), against 86.5 um in 1.0, which raises their drop from 1.90
to about 2.0 mV. Each layer therefore stays within its 6 mV share of the block's
12 mV budget (1% of 1.2 V), and static drop is expected near 0.11% (0.09% in
release 1.1).

14.6 Clock trees
----------------

The trees keep the settings of section 11.4: sg13g2_buf_2 to buf_16 with an
sg13g2_buf_16 root, leaf clusters of 8 sinks within 250 um, a 0.10 ns skew
limit in the builder, the non-default rule on every level above the leaves,
clock routing on Metal4 and Metal5, and the SRAM clocks hung on an upper tap
about 0.6 ns ahead of the mean register arrival. ``clk`` enters at
y = 675.78 um, and its farthest register lies about 1,850 um of Manhattan
wire from the pin (about 1,980 um in release 1.1), so the trees need somewhat
fewer buffers and less latency. The aims are unchanged: a fanout of at most 8,
at most 150 ps of clock slew at the typical corner, and every port register
within 0.1 ns of its clock's mean arrival.

Run 026 found the cause of the skew spread of run 021. In trial m the tree
stage hung the clock of ``u_obuf0`` on an sg13g2_buf_2 tap 200 um away. The
clock pin faces the pair's channel, which wiring reaches only from its ends,
because the SRAMs block Metal1 to Metal4 and Metal5 runs east and west. The
wire therefore went round ``u_obuf1`` (645 um routed), the weak driver took
292 ps instead of 151 ps, and the 46 registers below it arrived 0.24 ns after
the mean. The tap choice measured straight distance and took any buffer of
the tree, so whether a late branch appeared depended on where the taps fell.
The released tree has the same exposure (``u_ibuf0`` hangs on an
sg13g2_buf_2 tap with 239 ps of slew at its pin) but no late branch.

In the derivative the SRAM clocks hang only on sg13g2_buf_8 and buf_16 taps
(``cts_sram_tap_cells``), which drive such a detour in under 150 ps, and only
on nets above the leaves (``cts_sram_tap_leaves``), whose arrival leaves room
for the early offset. The reach counts the way round the pair's channel to
its nearer end (``cts_sram_detour``, 600 um), and each net takes at most one
SRAM (``cts_sram_per_tap``), because three SRAMs on one sg13g2_buf_16 made
the latest branch of trial 1. The defaults of these settings keep the rule of
release 1.0, so releases 1.0 and 1.1 rebuild unchanged. The offset of each
SRAM is recorded with the trial. The same detour lengthens leaf nets that
feed channel registers from above a pair (run 026,
``u_inbound.fill_count_q``, 0.08 ns late once routed), which the builder
cannot see. The trees are therefore judged on the routed derivative at spans
of 200, 250 and 300 um. At each span the clock slew must stay within 150 ps
and the port registers within 0.1 ns of the mean arrival, and the skew must
move by less than 0.05 ns between the spans.

The trees as built in the closing layout (run 027) are listed in the
following table, with latencies at the slow corner.

==================  =========================  ===================
Figure              ``clk``                    ``clk_ring``
==================  =========================  ===================
Buffers             926                        41
Latency, mean       1.339 ns                   1.018 ns
Skew                0.212 ns (0.165 and 0.185
                    ns at 200 and 300 um)
Port registers      within 0.084 ns of the     within 0.032 ns
                    mean
SRAM clocks         0.480 to 0.513 ns before
                    the mean
Clock slew, typ     69 ps at most
==================  =========================  ===================

14.7 Timing
-----------

The band is 91 um narrower and 72 um lower, but register-file entries that
the placer moves out of it lengthen one-cycle paths, so no slack is assumed:
the loop report at both corners and the worst paths are measured on each
trial before the floorplan is taken. Denser rows leave repair less room to
place buffers near their loads, which costs most on the SRAM paths and on
``sout_ready``, whose 4.3 ns budget reaches the load enable of the output
register in the pocket. A read path has 7.5 - 0.225 - 5.46 = 1.82 ns after
the derated access for its select and setup, plus the SRAM's clock offset,
and a path into an SRAM input loses that offset, so both budgets follow the
offset recorded for each SRAM. The SRAM inputs need 0.97 ns of hold at the
slow corner and 0.40 ns at the fast one, so hold is repaired and judged at
both corners, with the layout's margins of section 11.4 (0.10 ns at the SRAM
inputs, 0.08 ns at the port registers). Each floorplan idea is judged at
placement and global route by the congestion map, the worst paths at the
slow corner with scan flops, clock gates, derates and uncertainty, and the
layout picture.

14.8 Settings
-------------

``flow/dense.tcl`` sets the following, and every other setting is that of
release 1.1.

===================  =============  ==============  =====================================
Setting              Release 1.1    Dense           Reason
===================  =============  ==============  =====================================
fp_utilization       0.56           0.65            starting utilization (14.1)
fp_core_size         1265.76        1174.56         outline on the site grid (14.1)
                     x 975.24       x 903.42
pdn_tm1_offset       25.0           39.12           no strap beside the end of a pair
                                                    (14.5)
gpl_density          0.65           0.75            rows 69% full at global placement
                                                    (14.2)
cts_sram_tap_cells   sg13g2_buf_2   sg13g2_buf_8    SRAM clocks on strong taps only
                     to buf_16      and buf_16      (14.6)
cts_sram_tap_leaves  1              0               taps above the leaves (14.6)
cts_sram_detour      0              1               reach counted round the channel
cts_sram_reach       300            600             (14.6)
cts_sram_per_tap     6              1               one SRAM a tap net (14.6)
===================  =============  ==============  =====================================

15 Power recovery (release 1.3)
===============================

15.1 Sources and aim
--------------------

``alc_cluster_lp`` is the release 1.2 macro with less power on the sustained
FIR workload: at most 20.0 mW on the same run (``test=workload``), window
(3,832 to 20,345 ns) and typical corner, against 22.82 mW for release 1.2.
Every other limit is that of the dense macro. Its sources are ``rtl/`` with
``eco/rtl.patch`` and then ``lp/rtl.patch`` applied; the testbench is that of
release 1.1, unchanged. It is laid out in the dense outline with the pins,
grid and floorplan of release 1.2, in its own build folder, with
``flow/lp.tcl``, which sources ``flow/dense.tcl``. Releases 1.0 to 1.2 keep
their sources and rebuild byte for byte.

15.2 Where the power goes in release 1.2
----------------------------------------

The sign-off power report of release 1.2 (``power/instances.tsv`` with the
pin activity of the same run) splits as follows. The full table by unit and
register is made by ``scripts/power_table.py`` and kept in
``runs/029-power-recovery.rst``.

==================================================  ======  ========
Group                                               Cells   mW
==================================================  ======  ========
Clock tree buffers                                  967     4.34
Clock gates                                         227     0.58
Registers clocked every cycle that load new data    61      0.49
Registers clocked every cycle that hold their data  295     1.68
Registers behind a clock gate                       5,018   10.85
Repair and hold buffers                             6,580   2.42
Logic                                               10,766  2.35
SRAMs                                               6       0.13
Total                                                       22.82
==================================================  ======  ========

Two figures explain most of the register power. A clock edge at a scan flop
(``sg13g2_sdfrbpq_1``) costs about 20 fJ, so a flop clocked every cycle costs
about 5.5 uW even when it holds. A transition at its data input costs about
20 fJ in the Liberty tables whether or not the clock runs. The register-file
entries are gated and each is written in at most 12.5% of the cycles, but
their ``D`` pins hang on the write-data bus of their file, which carries a new
result in almost every cycle of the workload (30 writes to the four ALU files
in each 8 cycles): 0.39 transitions a cycle on each of the 1,280 entry bits of
the four ALU files. These entries take 3.08 mW, of which 2.7 mW is not
explained by their clock pins.

15.3 Levers
-----------

The levers are listed in the following table with the estimate that was made
before the first change and the figure measured on the first layout
(``runs/029-power-recovery.rst``).

=====  ============================================  ==========  ============================  ===
Lever  Change                                        Estimate    Cost                          RTL
=====  ============================================  ==========  ============================  ===
L1     Entry data hold in the four ALU register      -1.4 to     1,280 AND gates (11,600       yes
       files: each entry's data input is the write   -2.2 mW     um2) in the central band;
       data ANDed with that entry's write select                 80 select nets of 17 loads;
                                                                 one gate on the write path
L2     Word queue input hold: the queue entries      -0.35 mW    112 AND gates (1,020 um2);    yes
       take the port word ANDed with the queue                   ``queue_write`` to 116 loads
       write
L3     Clock gates on 193 register bits that load    -0.93 mW    17 clock gates (524 um2)      yes
       seldom and were clocked every cycle                       and their leaf buffers; 80
       (frame lengths, thresholds, counters,                     bits lose their hold mux and
       bank addresses and last indices of the                    become direct paths between
       inbound and outbound units, scratchpad                    gated leaves (hold repair)
       pointers, divider quotient and count)
L4     Clock trees built again for the gated         measured    none                          no
       registers, each gate's leaves clustered
       below it
=====  ============================================  ==========  ============================  ===

L3 was planned for 193 bits with 18 gates; the RTL puts the inbound fill
registers and the two beat flags (``beat_bank_q``, ``beat_last_q``) on the
existing gate of the beat register, which has their enable, so it gates 195
bits with 17 new gates.

The range of L1 is the review's correction (design review section 6): the
transitions on the write-data nets remain, since those nets now drive the AND
gates, and a written entry's data input goes from zero to the value and back,
two transitions for each set bit. With L1 at its lower bound the levers give
about 20.1 mW, so the first layout decides whether a reserve is needed.
Measured on the closing layout (run 029), the registers of L1 save 2.41 mW,
those of L2 0.41 mW and those of L3 1.03 mW, and the trees and gates of L4
0.24 mW; the AND gates of L1 add 0.07 mW of logic. The macro draws 18.88 mW,
so no reserve was built. The reserves, in order:

- Entry data hold in the two multiplier ``a`` files (640 bits, 0.41 mW in
  1.2, about -0.25 mW for 640 AND gates).
- The multipliers' first-stage partial-product rows ``m1_row_q`` (136 bits
  each, 2.47 mW together, clocked in 96% of the cycles with 0.48 transitions a
  bit and cycle). Fewer bits need more compression ahead of that register,
  which moves the pipeline balance of both multipliers.

Not chosen, with the figure that was weighed:

- A data hold on a whole file's write data: the crossbar already drives zero
  on a file that no source targets, so it would only add the stall cycles, in
  which the result registers hold anyway.
- The word registers of the issue stage (``port_word_q``, ``issue_word_q``,
  1.59 mW): the workload brings a word in 95% of the cycles, and a field held
  across a no-operation slot would differ from 1.2 at the decode.
- Gating the multiplier pipelines by a valid operation: the FIR schedule
  issues a multiply to each multiplier in every cycle.
- The scan data inputs (0.74 mW) follow the toggles of the previous flop's
  output in the chain, whatever the order.

15.4 Conditions, cycle by cycle
-------------------------------

Every change keeps the ports, the scheduled latencies (a dependent ALU
operation the next cycle through the bypass, a multiply result usable at most
five cycles after issue, a divide in 18 cycles) and the bit-exact results.
Each register loads in exactly the cycles in which it loaded in release 1.2,
with the same value, so each register's content is that of 1.2 in every
cycle with ``scan_en`` low. The load condition stands only in the gate's
enable; where 1.2 chose between several next values, the same priority
chooses the value under the gated clock.

- L1: entry ``k`` of a file loads at the edge that ends a cycle with
  ``write_enable && write_address == k``, the enable of its clock gate. Its
  data input is ``write_data`` in that cycle and zero in every other. The
  same signal drives the gate and the AND.
- L2: a queue entry loads at the edge that ends a cycle with ``queue_write``
  and the write pointer on it. The queue's shared data input is
  ``port_word_q`` when ``queue_write`` is high and zero otherwise; the issue
  register still takes ``port_word_q`` directly.
- L3, inbound: ``fill_bank_q``, ``fill_count_q`` and ``frame_count_q``, with
  ``beat_bank_q`` and ``beat_last_q``, load at each accepted beat on the gate
  that already clocks ``beat_data_q`` (``accept``); ``fill_threshold_q`` with
  ``accept`` and ``fill_count_q == 0``; ``frame_length_q`` with ``accept``
  and ``frame_count_q == 0``; the address of a bank with ``fill_here``,
  ``pass`` or ``bank_read`` of that bank, with the 1.2 priority; the last
  index of a bank with ``pass`` of that bank.
- L3, outbound: ``pair_full_q`` and ``half_count_q`` with ``out_write``;
  ``frame_length_q`` with ``out_write`` and ``half_count_q == 0``;
  ``fill_threshold_q`` with ``word_write`` and a fill count of zero; the
  address of a bank with ``bank_write`` or ``bank_read`` of that bank (a pass
  is always a bank write); the last index of a bank with ``pass``.
- L3, scratchpad: the pointer of a bank with ``pointer_load`` or an access of
  that bank, the load taking priority.
- L3, divider: ``remaining_q`` with ``accept``, or ``advance`` while it is
  not zero; ``quotient_q`` with ``advance`` in the last iteration.

The per-bank addresses, last indices and pointers become registers of their
bank's generate block (``g_bank[b].address_q``, ``g_bank[b].last_index_q``,
``g_bank[b].pointer_q``), since one packed register driven from two gated
clocks is not a portable form.

Every new gate is an ``alc_clock_gate``: open while ``rst_n`` is low, so
that its registers take their reset values from any start state, and open
with ``scan_en``, so that the chains shift through the gated registers as
through every other. With ``scan_en`` high a register-file entry captures
zero instead of ``write_data``, which no functional mode can see. A
register's reset is asynchronous and does not pass through its gate.

15.5 Timing and clock aims
--------------------------

- The AND of L1 adds about 0.15 to 0.2 ns at the slow corner to the file
  write paths, whose worst slack in 1.2 is 1.44 ns; the bypass loop is not on
  that path.
- The 80 bits that lose their hold mux (last indices from the addresses,
  frame lengths and thresholds from the settings) become direct paths between
  differently gated leaves, and may need hold cells (about 1,300 um2 at most).
- 65 inbound registers that take ``sin_valid`` move behind five gates; as
  port registers, their arrival must stay within 0.1 ns of the mean.
- The trees keep the aims of 14.6 at each of the three leaf spans (200, 250,
  300 um): clock slew at most 150 ps, port registers within 0.1 ns of the
  mean, and skew moving by less than 0.05 ns between spans.

15.6 Verification
-----------------

- The testbench of release 1.1 passes on the new RTL with its coverage and
  mutant bars; the model is unchanged.
- The new netlist is proved equal to the new RTL as at every level. The new
  RTL is compared with the 1.1 RTL by the equivalence checker with
  ``scan_en`` held low and the kit's clock gates read as load enables, a
  weaker claim that the record names; where that proof does not close, each
  register that differs is named with the reason that its difference is
  invisible at the ports.
- A mutant that only removes a data hold changes power, not function, and
  survives every functional test; such a mutant is listed with that reason.
- Four-state, scan shift of all ten chains, equivalence of the final netlist
  and the hold report by class run on the new level as on 1.2.

15.7 Layout and acceptance
--------------------------

The layout keeps the outline, pins, grid, macro places and settings of
release 1.2, except the leaf span of the clock trees (200 um, the span of
least power among four) and guards that keep other nets out of the
abstract's clearance beside each pin (``route_pin_guard``, run 029
section 4). Each lever is judged by the power from the same workload's
activity on the new netlist, and by the worst paths at the slow corner,
before the layout is taken. Repair keeps the margins of release 1.2: the
setup and hold margins of the repair stages stay as they are, and no
downsizing is made for power. The cells grow by about 15,500 um2 (AND gates,
clock gates, select buffers and hold cells, less about 3,500 um2 of hold
muxes), most of it in the central band, which was 81.5% full in 1.0; its use
and the congestion are measured at global placement and global route.

16 Speed grade of 160 MHz (release 1.4)
=======================================

16.1 Sources and aim
--------------------

``alc_cluster_fast`` is the release 1.3 macro closed with ``clk`` at 6.25 ns
(160 MHz). Uncertainty, ``clk_ring`` and the shift clocks stay as they are,
and so do the port budgets in nanoseconds (3.0 ns on the streams, 3.75 ns on
the sequencer ports, 18 ns on the ring), since the chip's wires and sending
registers do not get faster. The die stays at most 1,125,000 um2, and the
power on the workload run, now simulated at 6.25 ns, is at most 24.0 mW, the
energy of release 1.3 (1.2 nJ a FIR output) at the new clock. The outline,
pins, straps, grid, macro places and function are those of release 1.3, and
releases 1.0 to 1.3 rebuild byte for byte.

16.2 Where 6.25 ns fails on the 1.3 layout
------------------------------------------

The routed layout of release 1.3 was timed with the project's own scripts
(``scripts/path_classes.tcl`` and ``path_classes.py``, extracted parasitics,
slow corner) with only the func period of the constraints at 6.25 ns. It
misses 319 endpoints, worst -0.417 ns, total -37.37 ns, by class as in the
following table (run 032).

=================================================================  =====  ========  ========
Class, from the worst path of each endpoint                        Ends   Worst ns  Total ns
=================================================================  =====  ========  ========
C1 Operand register, crossbar, SRAM write data (``A_DIN``)          4     -0.417    -0.85
C2 Compute reset to stream-unit reset pins (recovery)              17     -0.365    -4.06
C3 ALU result, crossbar, register-file entries                     284    -0.320    -31.72
C4 ALU destination address, bypass select, operand registers        7     -0.222    -0.51
C5 ALU operation, result, bypass, operand registers                  2     -0.068    -0.10
C6 ALU operation, result, crossbar, file entries or their gates      4     -0.050    -0.13
C7 Other (issue word into a multiplier file)                         1     -0.014    -0.01
=================================================================  =====  ========  ========

The causes, read from the paths:

- The 1.3 netlist was synthesized and repaired for 7.5 ns, where its worst
  path had 0.91 ns in hand, so no cell on C1 and C3 to C7 was sized for a
  shorter cycle.
- C2: the compute reset reaches its furthest registers through the
  test-mode reset mux and 27 repair buffers and inverters in series, 5.6 ns
  from the synchronizer's output to ``RESET_B`` of
  ``u_inbound.g_bank[1].address_q``. The placer's timing repair split the
  5,188 loads of that net into chains, not a planned tree.
- C3: the gated clocks of the ALU file entries arrive about 0.2 ns before
  the operand registers that launch their write paths, which carry the
  data-hold AND of release 1.3.
- C1: the SRAM clocks run about 0.6 ns ahead of the mean register arrival
  (section 11.3), and the write data pays it.
- C4: the bypass select compares the producing ALU's destination address in
  the loop cycle and fans out to the muxes of all ten read ports.

16.3 Fixes
----------

The fixes are listed in the following table with the gain estimated before
the first change. The estimate of F1 comes from trial 0 of run 032: the RTL
of release 1.3 synthesized and laid out by the 1.3 flow with only the period
at 6.25 ns, in a scratch build folder. Synthesis at 6.25 ns gave the netlist
of 7.5 ns within 23 um2, so the gain of F1 is that of repair at the new
period.

=====  ==========================================  =========================  ======================  ===
Fix    Change                                      Estimated gain             Cost                    RTL
=====  ==========================================  =========================  ======================  ===
F1     Period of 6.25 ns in the constraints of     C1 +0.91, C3 +0.94,        0.76 mW above 1.2       no
       synthesis, placement and every repair       C4 +0.80, C5 +0.87,        times the 1.3 power;
       stage                                       C6 +0.63 ns (worst slack   23.53 mW at 160 MHz
                                                   +0.49 ns at the slow       (own estimate)
                                                   corner)
F2     Planned reset tree (section 16.4)           C2 from +0.71 ns (F1       about 740 buffers in
                                                   alone) to about +3.5 ns;   place of the repair
                                                   insertion about 2 ns in    chains
                                                   place of 5 ns
F3     SRAM clock offset derived again at 6.25 ns  none needed: stays 0.60    none                    no
                                                   ns (section 16.5)
F4     Tree aims of release 1.3 kept; the gated    C3 and C6 as F1            none                    no
       file clocks stay on the tree builder's
       balance
=====  ==========================================  =========================  ======================  ===

Two fixes were added after the first layouts, each from a cause read in
run 032. F5 hangs each SRAM's clock on a buffer of its own beside its tap
(``cts_sram_buffer``): an SRAM wire that detours round its pair slowed the
gated branches below the same tap by up to 0.15 ns, so the skew moved by
0.056 ns between leaf spans of 150 and 200 um, against the aim of 0.05 ns.
F6 runs the ECO stage with every capacitance 10% higher
(``eco_fill_scale``), the fill aim of the level, where a bypass-select path
missed by 0.098 ns. Neither changes the RTL, and both are off in the
released levels.

The power limit leaves 0.48 mW (2%) over trial 0's estimate, so every
change is judged by the power of its layout at 6.25 ns as well as by its
paths. No RTL change is planned. F1 leaves every class with at least 0.49 ns
in hand in trial 0, so a register that decides the bypass select a cycle
early would add a register, a state to prove equal in every case of stall,
freeze, reset and collision, and power, for no need. It stays a reserve: if
a layout with F1 to F4 misses, the early select is planned first, with each
of those cases stated and its power priced, before any RTL changes. The data
holds and clock gates of release 1.3 stay as they are.

The constraints take the period from a variable that the level's own
constraints file sets before it reads the common one. The reset and crossing
bounds stay one ``clk`` period, since each synchronizer samples within one
cycle, so they shrink to 6.25 ns. The scan ports keep their 3.75 ns in func,
where ``scan_en`` is low and they reach no register.

16.4 Reset
----------

The compute reset keeps its synchronizer, its test-mode mux and its release
cycle at the ports (section 10.2), so the specification, model and tests do
not change. Only the distribution after the mux changes, so that the chip
sees a bounded insertion at ``rst_n`` and the stream units no chain of
repair buffers. The root is found by query: the net whose buffer tree
reaches the most reset pins, with at least ``reset_tree_min_sinks`` of them
(5,183 reset pins and 182 logic pins on the compute reset); the ring reset
(181 pins on a 40 ns clock) stays on repair. Its nets are kept out of the
placer's repair, and the tree is built at the start of the repair stage:

- The logic pins (clock-gate enables ``enable || !reset_n``, the port window
  and the settings reload) hang on a branch of their own, which repair may
  buffer. Their paths into the gate latches are timed as any other.
- The reset pins are split by count at the median of the wider side of
  their box into ``ceil(n / 8)`` groups, and each group gets one buffer at
  the centre of its pins. The buffers are grouped the same way, level by
  level, until one is left, which the root drives: five levels and about
  740 buffers.
- A group that spans more than 200 um gets ``sg13g2_buf_16``, one above
  60 um ``sg13g2_buf_8``, else ``sg13g2_buf_4``. The tree's buffers and nets
  are kept from repair, so that the structure and the sizes stay as built.

The recovery and removal slack of every reset pin, at both corners, stands
in the run record (``make reset-report``). Removal must keep at least the
hold margin of repair (0.02 ns, 0.08 ns at port registers) at the fast
corner, also with the capacitance 10% and 20% higher, since a tree that
arrives sooner moves the release towards the clock edge of the same cycle.

16.5 SRAM clock offset
----------------------

An SRAM clock that runs ``d`` ahead of the register mean gives its read
data ``d`` more and its write data ``d`` less, and adds ``d`` to the hold
slack of its address, data and enables. At 6.25 ns in trial 0, with the
offset at 0.60 ns, the worst write-data slack was +0.494 ns and the worst
read-data slack (``A_DOUT`` to the prefetch registers) +0.540 ns at the slow
corner, so the two are equal at ``d`` = 0.577 ns, 0.023 ns from 0.60. The
write paths also carry the hold cells of the SRAM inputs (84 delay cells
drive SRAM pins in trial 0, one of 0.71 ns on the worst write path), which a
larger offset could remove. Offset aims of 0.60, 0.75 and 0.90 ns are
therefore built with hold repair run again, and the realized offsets, the
worst write and read slack, the hold slack at both corners and the delay
cells on SRAM pins are compared in the run record. ``cts_sram_offset``
stays 0.60 ns unless a larger aim gains on both paths.

16.6 Verification and acceptance
--------------------------------

- The level's design description sets ``clk`` to 6.25 ns, so that every
  sign-off run of the bench, the power workload among them, runs at
  160 MHz. The testbench also passes on the level's RTL at 7.5 ns.
- The RTL of the level is that of release 1.3, read from the same patched
  sources, so no register is new; the lockstep against release 1.1 runs at
  6.25 ns. Every simulation is zero-delay, so the bench's ``clk`` and
  ``clk_ring`` edges, 0.175 ns apart at 6.25 ns, cannot race.
- The final netlist is proved equal to the RTL; four-state, scan shift of
  all ten chains, the hold report by class, the view check, and the power
  estimate and idle power at 6.25 ns run on the level.
- The loop report starts at every register that launches into the loop
  cycle (run 031), at both corners.
- Acceptance: SIGNOFF PASS with ``clk`` at 6.25 ns, ``power_mw`` at most
  24.0 and ``die_area_um2`` at most 1,125,000; the tree aims of release 1.3
  (clock slew at most 150 ps, port registers within 0.1 ns of the mean, skew
  moving by less than 0.05 ns with the leaf span 50 um shorter and longer);
  repair with the margins of release 1.3, and no hold class below its 1.3
  figure without a reason; setup slack of at least zero with every
  capacitance 10% higher (``make fill-margin``), with the 20% scale reported
  beside it and a miss there listed for the chip's fill.

17 Scratchpad derivative (release 1.5)
======================================

17.1 Sources and aim
--------------------

``alc_cluster_sp512`` is the release 1.3 macro with each scratchpad bank on a
``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34 um, pins on the same
edge as the 256 x 32), so that each bank holds 1,024 halfwords. The inbound
and outbound banks stay 256 x 32. ``clk`` stays at 7.5 ns, because the
512 x 32 read takes 6.27 to 6.69 ns at the slow corner. The die is at most
1,241,000 um2 and the power on the workload run at most 20.0 mW. Its sources
are those of release 1.3 with ``sp512/rtl.patch`` applied on top, and its
testbench is the release 1.3 testbench with ``sp512/tb.patch`` applied and
the new tests of ``sp512/``. Releases 1.0 to 1.4 rebuild byte for byte.

17.2 Function
-------------

Everything of sections 2 to 10 holds, with release 1.3's power changes,
except the scratchpad depth, the pointer width and the ring map. The ports,
the word and its encoding, the latencies, the streams, the flags and the
rules of ``doc/interface.rst``, section 6, are unchanged.

Each scratchpad bank holds 512 words, 1,024 halfwords. Halfword *h* is bits
15:0 (for even *h*) or 31:16 (for odd *h*) of SRAM word *h*\ [9:1]. The
pointers and the four bounds are 10 bits. An access advances its pointer to
the bank's lower bound when the pointer equals the upper bound, and otherwise
to pointer + 1 modulo 1,024. ``SP0PTR`` and ``SP1PTR`` load bits 9:0 of their
value, so a value with bit 9 set addresses the upper half of the bank.
The cases at the half and at the end of the bank are listed in the following
table for bank 0 (bank 1 is alike).

=====================  =========================  ==================
Pointer                Bounds (lower, upper)      Next pointer
=====================  =========================  ==================
511                    0, 1023 (reset)            512
511                    0, 511                     0
1023                   0, 1023 (reset)            0
1023                   600, 1023                  600
1023                   0, 700                     0 (modulo 1,024)
800                    0, 700                     801
700                    900, 700                   900
=====================  =========================  ==================

The settings register and the shift register grow from 87 to 91 bits
(``RING_BITS``). Every field above the bounds moves up by four bits, as
listed in the following table. Bit 0 is the bit next to ``ring_out``.

=======  ===================  ===========  ==========================================
Bits     Field                Reset        Meaning
=======  ===================  ===========  ==========================================
9:0      sp0_lower            0            bank 0 lower bound (halfword)
19:10    sp0_upper            1023         bank 0 upper bound
29:20    sp1_lower            0            bank 1 lower bound
39:30    sp1_upper            1023         bank 1 upper bound
47:40    in_threshold         255          inbound threshold less one (1 to 256 words)
55:48    out_threshold        255          outbound threshold less one
71:56    in_frame             65535        inbound frame length less one (words)
87:72    out_frame            65535        outbound frame length less one (halfwords)
88       overflow             0            capture: flag; update: 1 clears it
89       divide_by_zero       0            capture: flag; update: 1 clears it
90       conflict             0            capture: flag; update: 1 clears it
=======  ===================  ===========  ==========================================

A capture loads the three synchronized flags into bits 90:88 and bits 87:0
of the settings register, and a shift takes ``ring_in`` into bit 90. The
operation of section 8.2 is otherwise unchanged.

The upper bounds reset to 1,023. In the released macros the reset bounds
(0 and 511) make each pointer a plain counter over the whole bank, and the
derivative keeps that meaning, so a program that never writes the bounds can
use all 1,024 halfwords. Resetting them to 511 would keep the released wrap
point, but the upper half would then be reached only by a pointer load or a
ring write, and a pointer loaded there would run to 1,023 before it wrapped,
which is neither the released behaviour nor a full bank. A compute reset sets
both pointers to 0 and a ring reset returns the bounds to 0 and 1,023, as in
section 10.2.

A program written for the released macros must change in these points:

- A settings write or read shifts 91 bits a cluster, so a chain of four
  derivative clusters is 364 bits long (348 with released clusters). A chain
  that mixes both is the sum of its clusters' lengths.
- Every field from ``in_threshold`` up is four bits higher, and the bounds
  are 10 bits.
- A program that relies on the reset bounds to wrap at 511 must write 511
  into the upper bounds. A pointer above the upper bound counts on to 1,023
  before it wraps to 0, not to 511.
- A pointer load takes bit 9 of its value, which the released macros ignore.
- A compute reset sets both pointers to 0, so a program whose bounds lie in
  the upper half (512 to 1,023) loads its pointers after the reset, or it
  walks halfwords 0 to 511 before it reaches its window.

17.3 Scratchpad read path and SRAM clock offset
-----------------------------------------------

A scratchpad read is launched by the SRAM's clock at the start of cycle
*k*\ +1 and captured in the data register at its end. The path runs from
``A_CLK`` through ``A_DOUT``, the bank select (two NAND gates, the second
joining both banks) into ``u_scratchpad.word_q``, whose clock comes through
its own gate. Its parts at the slow corner, with 5% OCV and 225 ps of
uncertainty, are listed in the following table for the worst bit of the 1.3
layout, timed with each SRAM's Liberty (own timing session on the routed 1.3
layout, run 034).

=================================================  =========  =========
Part (ns)                                          256 x 32   512 x 32
=================================================  =========  =========
Mean register clock arrival                        1.329      1.329
SRAM clock arrival (offset 0.572 ns)               0.757      0.757
Launch clock at ``A_CLK``, late                    0.795      0.795
``A_CLK`` to ``A_DOUT``, late                      5.457      6.773
Bank select and wire                               0.347      0.347
Data arrival                                       6.599      7.915
Capture clock at the register, early               1.299      1.299
Common clock credit                                +0.032     +0.032
Uncertainty                                        -0.225     -0.225
Setup of the register                              -0.381     -0.381
Slack                                              +1.626     +0.310
=================================================  =========  =========

The 512 x 32 read is 6.43 to 6.45 ns at the layout's clock slew and loads
(6.27 to 6.69 ns over its table), 1.25 ns longer than the 256 x 32, and the
derate adds 5% of it. Its other timing tables, setup, hold, pin capacitances
and minimum pulse width, equal those of the 256 x 32 within 0.013 ns, so only
the read path changes. In the 1.3 layout the slack of a bit fell by about
1.5 ps for each micrometre between its ``A_DOUT`` pin and its register bit,
because the joining NAND gate then drove a longer wire into a slower setup.

In the chosen arrangement (section 17.5) the two banks lie side by side, so
each bit of the data register is near one bank and far from the other. In
the closing layout the far pin lies 233 to 376 um from its bit (median 275
um), and repair buffers those wires, so the read keeps +0.355 to +0.472 ns
over the 32 bits at the slow corner and is the worst path of that layout
(run 034). With every capacitance 10% and 20% higher the worst paths are the
loop's, +0.255 and +0.050 ns, and the read is not among the ten worst. It
was not the worst path of every trial: trial A's worst path ran from the
compute reset to an inbound clock-gate enable and trial B's into a stream
SRAM's write data.

The offset of the SRAM clocks is derived again on the closing layout, where
the realized offsets are 0.493 to 0.632 ns at the slow corner (aim 0.60 ns).
An offset of *d* at the slow corner is about 0.40 *d* at the fast corner, so
read and write setup move by *d* and hold at the fast corner by 0.40 *d*.
The bounds are listed in the following table.

======================================================  =============
Bound                                                   Offset
======================================================  =============
Scratchpad read at zero slack (lower, ``u_spad1``)      0.16 ns
Input hold at the fast corner with the 0.10 ns repair   0.34 to 0.53
margin (lower, ``u_spad0`` to ``u_obuf1``)              ns
Write data of ``u_obuf0`` at zero slack (upper)         1.49 ns
Scratchpad write data at zero slack (upper)             1.81 ns
======================================================  =============

The offset aim stays 0.60 ns, and every realized offset lies inside the
bounds of its own SRAM, the closest being ``u_obuf1`` at 0.632 ns against
its hold bound of 0.53 ns. A larger aim would buy read slack, but the aims
of 0.75 and 0.90 ns were realized between 0.39 and 0.85 ns in run 032, and
the stream SRAMs' write data would pay for it.

17.4 Outline
------------

The outline is derived in the following table from the level's own
synthesized area (run 034), at 65% starting utilization and the aspect and
margins of section 14.1.

=============================  ====================  ============
Step                           Width x height (um)   Area (um2)
=============================  ====================  ============
Standard cells                                       407,193
Four 256 x 32 and two 512 x                          357,394
32 SRAMs
Core at 65%, 1.3:1             1236.60 x 951.23      1,176,288
Core on the site grid          1236.48 x 948.78      1,173,147
Die, margins 14.88 and 15.12   1266.24 x 979.02      1,239,674
=============================  ====================  ============

The core is 2,576 sites wide and 251 rows high, and the die is 10.3% larger
than that of release 1.3. The width is rounded down to the site grid and the
height to whole rows, as in release 1.2. The height cannot be rounded up,
because 252 rows give a die of 1,244,461 um2, above the bound of 1,241,000
um2. The standard-cell area is 348 um2 below that of the
1.3 netlist (407,541 um2), since the 14 registers that the wider pointers, bounds and ring add
(5,388 against 5,374) are outweighed by synthesis's other choices. The
floorplan stage reads 65.2%.

17.5 Floorplan
--------------

The stream pairs keep their places in the south corners with their channels,
and the outline keeps the margins, so the south pocket, both pair channels
and the rows of the band above them are those of release 1.2 moved by the
outline. Only the scratchpad banks, now 191.34 um high, are arranged anew.
Their data flows in two directions. Writes come from the crossbar, which the
ALUs, multipliers and the move lane feed from the middle of the band, and the
scratchpad data register feeds the move lane back into the crossbar. Its read
path is the longest fixed delay of the level (section 17.3), so the register
must sit at the SRAM pins of both banks, and the bypass loop across the ten
register files needs the band's height. Three arrangements follow from this:

A. Stacked at the north edge, centred, as in release 1.2, with the lower bank
   mirrored so that both pin edges face a 50 um channel. The pair is 432.68
   um high, and the band keeps 57 rows between the stream pairs and the
   stack.
B. Side by side along the north edge, both banks with their pins facing
   south into the band, 20 um apart at the centre. The band keeps 121 rows,
   and each north corner is 181.52 um wide beside the banks.
C. Split between the north corners, above the stream pairs, pins facing
   south. The band keeps 121 rows, and the rows between the banks join it.

Each arrangement was laid out through detailed routing from the same netlist
in the outline of section 17.4, with the settings of release 1.3
(``flow/lp.tcl``), as trials A, B and C of run 034. The regions, bounded by the
SRAMs and their halos of 10 um beside and 5 um above and below, are listed
in the following table with the cell area of the routed layout in each
(``scripts/region_use.py``).

=====================  ==================  =========  =========  ======
Region                 Size (um)           Rows       Cells      Use
                                           (um2)      (um2)
=====================  ==================  =========  =========  ======
*A, stacked*
South pocket           383.20 x 293.88     112,574    72,783     64.7%
Inbound channel        426.64 x 41.32      16,127     12,733     79.0%
Outbound channel       426.64 x 41.32      16,127     12,118     75.1%
Central band           1236.48 x 215.20    264,153    187,653    71.0%
Scratchpad channel     436.64 x 40.58      16,505     14,227     86.2%
North-west corner      399.92 x 439.70     175,813    117,938    67.1%
North-east corner      399.92 x 439.70     175,813    117,236    66.7%
All                                        777,111    534,687    68.8%
*B, side by side*
South pocket           383.20 x 293.88     112,574    70,812     62.9%
Inbound channel        426.64 x 41.32      16,127     11,821     73.3%
Outbound channel       426.64 x 41.32      16,127     11,304     70.1%
Central band           1236.48 x 457.12    562,164    410,833    73.1%
North-west corner      181.52 x 197.78     35,885     17,964     50.1%
North-east corner      181.52 x 197.78     35,885     15,147     42.2%
All                                        778,762    537,881    69.1%
*C, split*
South pocket           383.20 x 293.88     112,574    69,531     61.8%
Inbound channel        426.64 x 41.32      16,127     12,222     75.8%
Outbound channel       426.64 x 41.32      16,127     11,115     68.9%
Central band           1236.48 x 457.12    562,216    390,354    69.4%
North middle           383.20 x 197.78     75,758     51,367     67.8%
All                                        782,801    534,589    68.3%
=====================  ==================  =========  =========  ======

The wires that cross each cut line in the same layouts are compared in the
following table with the tracks that the global router keeps there (35% of
Metal2, 50% of Metal3 and 85% of Metal4 and Metal5, section 14.3), with
``scripts/cut_demand.py``.

==================================  =======  ==============  ==========  =====
Cut line                            Length   Layers          Wires       Use
                                    (um)                     across
==================================  =======  ==============  ==========  =====
*A, stacked*
Top of the south pocket             383.20   Metal2, Metal4  205 + 185   41%
Foot of the north-west corner       399.92   Metal2, Metal4  221 + 277   50%
Foot of the north-east corner       399.92   Metal2, Metal4  216 + 191   41%
Mouth of the inbound channel        41.32    Metal3, Metal5  29 + 12     31%
Mouth of the outbound channel       41.32    Metal3, Metal5  24 + 13     28%
Band, beside the stack              215.20   Metal3, Metal5  186 + 184   54%
*B, side by side*
Top of the south pocket             383.20   Metal2, Metal4  198 + 190   41%
Foot of the north-west corner       181.52   Metal2, Metal4  87 + 46     29%
Foot of the north-east corner       181.52   Metal2, Metal4  100 + 55    34%
Mouth of the inbound channel        41.32    Metal3, Metal5  28 + 16     33%
Mouth of the outbound channel       41.32    Metal3, Metal5  30 + 20     38%
Band, west of the banks             457.12   Metal3, Metal5  339 + 156   34%
*C, split*
Top of the south pocket             383.20   Metal2, Metal4  213 + 195   43%
Foot of the north middle            383.20   Metal2, Metal4  222 + 197   44%
Mouth of the inbound channel        41.32    Metal3, Metal5  27 + 16     33%
Mouth of the outbound channel       41.32    Metal3, Metal5  29 + 22     39%
Band, west of the north middle      457.12   Metal3, Metal5  377 + 223   41%
==================================  =======  ==============  ==========  =====

The timing, congestion, power and distances of the three layouts are
compared in the following table (slow corner, extracted parasitics, run 034).
Trial A kept the straps of release 1.2, two of which stand within 30 um
beside the ends of the stacked pair, so it was repeated as trial A2 with the
first strap at 33 um, clear of both ends. The distances are Manhattan, from
the centroid of the data register's 32 bits, and the power is the project's
own estimate on the workload, before the SRAM access energy of section 17.9.

=================================================  ========  ========  ========  ========
Figure                                             A         A2        B         C
=================================================  ========  ========  ========  ========
Worst setup slack                                  +0.299    +0.537    +0.340    +0.038
Scratchpad read (``A_DOUT`` to data register)      +0.598    +0.537    +0.386    +0.310
Scratchpad write data and address                  +0.587    +0.931    +1.547    +1.227
Bypass loop                                        +0.406    +0.618    +0.519    +0.038
Hold, fast corner                                  +0.038    +0.078    +0.083    +0.086
Gcell edges over the adjusted capacity at global   152       133       4         18
route
Setup slack, every capacitance 20% higher          -0.212    +0.137    -0.049    -0.613
Power, own estimate (mW)                           19.477    19.707    19.403    19.311
Data register to the register files' centroid      277 um    280 um    425 um    418 um
Data register to the ALUs' centroid                477 um    473 um    328 um    321 um
=================================================  ========  ========  ========  ========

Arrangement B is taken, because power binds this level (section 17.9) and B
draws 0.30 mW less than A2 on the same settings. Only C draws less, by
0.09 mW, at the cost of its loop. B's banks leave the whole
band below them to the logic, so its clock tree and wires are the shorter,
and its congestion is the lowest of the four trials. The banks' pins face
the band directly, so the write data and address come up from the crossbar
with more than 1.4 ns in hand. Its cost is the read path, which keeps
0.15 ns less than in A2 because each bit reaches the far bank across the
banks' width (section 17.3).

Arrangement A was not taken although A2 has the best loop and read slack.
Its scratchpad channel is 87% full and overflowed the global router's
adjusted capacity on 133 gcell edges with the straps moved, 152 without,
about 55% of them inside the channel and the rest along the band's top
beside both ends of the pair. With the level's own settings (section 17.8)
its tree stage stopped on a reset net that the router flagged as at risk
from switching neighbours in that crowd. Arrangement C was not taken because
its banks lie 820 um apart. The data register can sit beside only one of
them, so the read keeps +0.310 ns, and the select and settings wires that
cross the band pulled the ALU cells apart and left the loop with +0.038 ns.

17.6 Pins
---------

The pins keep their edges, layers and order, and the pin script spreads them
over the new edges as in release 1.2 (section 14.4). Their spans and pitches
are listed in the following table (run 034).

==========================  ========  ==================  ==================  =============  =============
Edge and group              Pins      1.3 span (um)       Derivative span     1.3 pitch      Derivative
                                                          (um)                               pitch
==========================  ========  ==================  ==================  =============  =============
West, above inbound pair    145       346.92 to 891.24    339.36 to 944.16    3.78 (9        4.20 (10
                                                                              tracks)        tracks)
South, stream in            34        458.88 to 585.60    458.40 to 616.80    3.84 (8)       4.80 (10)
South, stream out           34        619.20 to 745.92    649.92 to 808.32    3.84 (8)       4.80 (10)
==========================  ========  ==================  ==================  =============  =============

``clk`` moves from y = 675.78 to 704.76 um and ``clk_ring`` from 426.30 to
427.56 um. Every pitch grows, so each pin keeps a straight escape.

17.7 Power grid
---------------

The grid keeps the layers, widths, pitch and offset of section 14.5. The 12
VSS straps lie at x = 54.00 + 100 *n* (up to 1154.00 um) and the 12 VDD
straps at x = 104.00 + 100 *n* (up to 1204.00 um), 949 um long. Bank 0 lies
under four straps of each net and bank 1 under five VSS and four VDD straps,
which their Metal5 stripes cross. The VSS rails run 97.36 um beyond their
last strap at the east edge (85.44 um for VDD in release 1.3), the VDD rails
47.36 um, and in the north-west corner beside bank 0 the VDD rails are fed
by the strap at 104 um alone, 92.4 um from their east end. The rails carry
about the same current per length as in release 1.3, so the drop of a free
end grows with its length squared, by about 30% over release 1.3. The aim is
a static drop of at most 0.5% on each rail, well within the 3% limit.

17.8 Flow settings
------------------

``flow/sp512.tcl`` sources ``flow/lp.tcl`` and sets only what differs: the
SRAM cells, the arrangement (``macro_arrangement``), the outline, the target
density of global placement and the ECO's fill scale. The ECO repairs the
routed layout with every capacitance 20% higher (``eco_fill_scale`` 1.2),
because the aim of section 17.10 is setup slack of at least zero at that
scale, which release 1.4 missed by 0.192 ns with the ECO at 1.1.

The planned reset tree and the SRAM clock buffers of release 1.4 were tried
and are not taken, because power binds this level and neither is needed at
7.5 ns (run 034):

- With both, the clock tree came out two levels deeper than in release 1.3
  and the own estimate was 19.625 mW. Without the reset tree it was
  19.559 mW, and without both 19.404 mW, with the fill margin at 1.2 times
  the capacitance +0.004, +0.303 and +0.012 ns.
- Without the reset tree the compute reset keeps +1.777 ns of recovery at
  the slow corner and +0.482 ns of removal at the fast corner, against
  +0.885 and +0.372 ns in release 1.3.
- Without the SRAM clock buffers the skew is judged at leaf spans of 150,
  200 and 250 um, as the tree aims ask.

The placer spreads the cells to its target density, so the registers spread
over the whole band and the tree grows with them. Raised from 0.75 to 0.85
and 0.95, the target brought the estimate from 19.404 to 19.197 and
19.072 mW, the clock tree from 5.374 to 5.179 and 5.057 mW, with a clean
route each time. The target is set to 0.95, where the closing layout has 19
gcell edges over the adjusted capacity at global route, each with free
tracks. The other tree settings of release 1.3 stay: a leaf span of
250 um saved 0.02 mW and lost the fill margin, a tree without
sg13g2_buf_8 drew 1.5 mW more, and clock wires without the spacing rule drew
the router's flag on a set or reset net.

The stream pairs, the outline margins, the halos and the pin script are
unchanged, so the macro script places the stream pairs as before and the
scratchpad banks by the arrangement. The settings of the released levels
keep ``macro_arrangement`` at ``stacked``, which places every SRAM exactly as
before, so releases 1.0 to 1.4 rebuild byte for byte.

17.9 Power
----------

The 512 x 32 takes 36.0 pJ a read and 42.3 pJ a write at the typical corner,
against 26.0 and 33.5 pJ for the 256 x 32, and leaks 198 nW against 99 nW.
An edge of ``A_CLK`` with no access costs nothing in either Liberty. The FIR
workload never accesses the scratchpad, because its coefficients arrive on
the inbound stream and stay in the multiplier files, so the larger banks add
only their leakage, 0.0002 mW.

The access energy of an SRAM is given in its Liberty on the clock pin, under
conditions on ``A_MEN``, ``A_WEN`` and ``A_REN`` at the edge. The power
analysis weighs each condition by the product of the pins' own
probabilities, as if the three were independent, while a read or write
enable is high only with the macro enable. On the workload that gives the
four stream SRAMs 0.069 mW of access power, where a count of every clock
edge by the state of its enables gives 0.951 mW (``scripts/sram_energy.py``,
``make sram-energy``). The level's sign-off configuration therefore adds the
power left out, 0.221 mW, to each instance of the 256 x 32 through its
``[power]`` table, and ``make sp512-sram-energy`` fails if that falls short
of the count. The scratchpad banks need nothing, since the workload does not
access them. The estimate is listed in the following table.

=============================================  ========
Item                                           mW
=============================================  ========
Release 1.3 sign-off (run 030)                 18.878
SRAMs and the new register bits                +0.005
Wires 3.3 to 5% longer in the larger outline   +0.11 to +0.17
Stream SRAM access energy left out             +0.882
Estimate                                       19.93
Limit                                          20.0
=============================================  ========

The estimate leaves no margin, so every trial is judged by its own power
(section 17.8), and the limit is met only if the clock tree stays near that
of release 1.3. The same count applied to release 1.3 gives 19.76 mW
against its 20.0 mW limit, and to release 1.4 24.58 mW against 24.0 mW
(run 034, by the method of section 18.2). Both released figures stand as signed off, and release 1.4's
excess is listed as open.

17.10 Verification and acceptance
---------------------------------

- The model takes the bank depth as a parameter (512 or 1,024 halfwords),
  and its tests cover both depths. The derivative's vectors are generated at
  1,024 halfwords into ``sp512/cases``.
- The derivative's testbench is the locked testbench with ``sp512/tb.patch``
  (ring length and map, bound and pointer widths, vector folder, and the
  listed expectations that change) and the new tests of ``sp512/``. Every
  locked run passes at the new depth. The new tests cover wraps at 1,023 and
  at an upper bound above 511, a lower bound above 511, a read and write that
  meet above 511, a pointer load with bit 9 set, every field of the new ring
  map, the FIR with its coefficients at halfwords 512 and above, each reset
  alone in mid-traffic with the pointers above 511, and an access in the
  first cycle after each reset. The fill test prints
  ``FIGURE sp_bank_halfwords N`` and is shown to fall below 1,024 on an RTL
  whose pointer keeps 9 bits.
- Coverage and mutants at the bars of the released levels, equivalence of
  the final netlist with the derivative's RTL, four-state, scan shift of all
  ten chains, the hold report by class, the loop report at both corners, the
  view check, the power estimate with idle power, and the reset report.
- Acceptance: SIGNOFF PASS with ``power_mw`` at most 20.0 (with the SRAM
  access energy of section 17.9), ``die_area_um2`` at most 1,241,000,
  ``macro_area_um2`` at least 357,300, ``scratchpad_halfwords_per_bank`` at
  least 1,024, ``fir_cycles_per_output`` at most 8.0 and
  ``vliw_words_per_cycle`` at least 1.0; the tree aims of release 1.3 (clock
  slew at most 150 ps, port registers within 0.1 ns of the mean, skew
  moving by less than 0.05 ns with the leaf span 50 um shorter and longer);
  every realized SRAM offset within the window of section 17.3; recovery
  and removal at both corners in the run record; no hold class below its
  1.3 figure without a reason; a static drop of at most 0.5% on each rail;
  setup slack of at least zero with every capacitance 20% higher (``make
  fill-margin``), the scratchpad read among it, with a miss listed.

18 Power revision of the 160 MHz macro (release 1.6)
====================================================

18.1 Sources and aim
--------------------

``alc_cluster_fast_b`` is a revision of release 1.4 that a chip places in
its stead with no other change: the cell ``alc_cluster``, the outline of
1204.32 x 933.66 um, every pin with its layer and rectangle, the straps and
the grid stay those of ``views/1.4/alc_cluster.lef``. Its limits are those
of release 1.4 (``clk`` at 6.25 ns, the same port budgets in nanoseconds,
``die_area_um2`` at most 1,125,000, ``macro_area_um2`` at least 296,900,
``power_mw`` at most 24.0 on the run ``workload``). Its sign-off power
includes the SRAM access power that the analysis leaves out (section 18.2),
and the aim is at least 0.3 mW below the limit, 23.7 mW, because glitch
power and a second placement seed are counted in no figure. Releases 1.0 to
1.5 rebuild byte for byte.

18.2 The SRAM access power in sign-off
--------------------------------------

The count of section 17.9 on the workload at 6.25 ns gives the four stream
SRAMs 1.1406 mW, where the independent weighing of the same conditions gives
0.0825 mW (``make fast-sram-energy`` on release 1.4). Release 1.4 therefore
draws 23.520 + 1.141 - 0.083 = 24.578 mW, 0.58 mW over its limit.

One method is used everywhere: the sign-off total, plus the counted access
power, less the independent figure of the same conditions. Sign-off's whole
SRAM figure (0.156 mW for release 1.4) also holds the SRAMs' leakage and the
internal power of their input pins, which they draw whatever the count says,
so subtracting all of it, as run 034 first did (19.70 and 24.50 mW),
understates the total by that part. By the one method release 1.3 draws
18.878 + 0.951 - 0.069 = 19.760 mW and release 1.4 24.578 mW.

``[power] macro_mw`` adds its value to every instance of the 256 x 32, the
two scratchpad banks included, which the workload never accesses. The level
adds 0.177 mW, the left-out power over six instances rounded up
(1.0581 / 6 = 0.1764 mW), and ``make fastb-sram-energy`` fails if the value
falls below that. In total the addition is 1.062 mW, 0.004 mW above the
count, so sign-off's ``power_mw`` is never below the counted total. Per
instance it understates ``u_ibuf0`` by 0.110 mW and the other three stream
SRAMs by 0.080 mW each, and overstates each scratchpad bank by 0.177 mW,
which moves only where the static drop analysis draws current.

18.3 Where the power goes at 6.25 ns
------------------------------------

Sign-off's instance table of release 1.4, split by ``scripts/power_table.py``
(run 036 section 1), is listed in the following table.

==================================================  ======  ========
Group                                               Cells   mW
==================================================  ======  ========
Clock tree buffers, eight levels                    982     5.494
Clock gates                                         244     0.738
Registers clocked every cycle, loading new data     52      0.503
Registers clocked every cycle, holding              109     0.770
Registers behind a clock gate                       5,213   9.696
Repair and hold buffers                             6,999   3.317
Logic                                               12,315  2.846
SRAMs (sign-off)                                    6       0.156
Total                                                       23.520
SRAM access power left out (section 18.2)                   +1.058
Total with the count                                        24.578
==================================================  ======  ========

The clock tree is the largest part that the layout decides. In the routed
layout of release 1.4 its 112 ``sg13g2_buf_16`` and 220 ``sg13g2_buf_8``
take 3.81 of its 5.55 mW (own estimate): an ``sg13g2_buf_8`` at a leaf that
toggles every cycle draws 6.9 uW of internal power, an ``sg13g2_buf_4``
1.1 uW, and the tree builder picks the larger cells wherever the list allows
them. The registers that toggle every cycle are busy: the multiplier
pipelines (``m1_row_q``, ``m2_*``, ``m3_*``, 2 x 246 bits, 4.7 mW) are
clocked in 96% of the cycles and load new data in 30 to 49% of them, and
``u_issue.port_word_q`` loads a VLIW word every cycle. The multiplier
pipelines already sit behind clock gates that open on every issued
multiply, and the FIR issues one to each multiplier in nearly every cycle;
what they draw is the change of their values, which no gate can save. The
repair buffers serve the cycle at 6.25 ns, and the logic is the arithmetic
itself.

18.4 Levers
-----------

Each lever was measured on trial layouts of the 1.4 netlist in scratch build
folders (``flow/trials/fastb_*.tcl``, run 036), judged at the trees and
routed by the own power estimate, the worst slack of each path class and,
for the candidates, sign-off's clock figures. Neighbouring trials that
differ only in the leaf span or in the ECO differ by up to 0.15 mW and
0.1 ns with the same settings elsewhere, so a lever is taken only where it
gains more than that. The levers work together: the density lever alone
breaks setup, and the smaller tree needs the repair margin of P3. The table
gives each lever's routed own estimate against the trial before it, and the
worst setup slack at the slow corner at 1.0, 1.1 and 1.2 times the
capacitance.

=====  ==========================================  ===========  ======================  ===
Lever  Change (trial)                              Saving       Setup 1.0 / 1.1 / 1.2   RTL
=====  ==========================================  ===========  ======================  ===
none   Release 1.4 (``fastb_base``)                23.632 mW    +0.279 / +0.043 /       no
                                                                -0.192
P1     Placement density 0.95 in place of 0.75     0.33 mW      -0.043 / -0.233 /       no
       (``fastb_d95``): at 66% of the core the                  -0.511
       placer spreads the registers, and the
       tree and its wires with them (run 034)
P2     No SRAM clock buffers                       0.07 mW,     +0.171 / -0.011 /       no
       (``fastb_d95_nosram``)                      within the   -0.263
                                                   noise
P3     Clock tree without ``sg13g2_buf_16``        0.34 mW      +0.231 / +0.045 /       no
       (``cts_buffers`` buf_2, buf_4 and buf_8),                -0.143
       with a setup margin of 0.2 ns in every
       repair and the ECO at 1.2 times the
       capacitance (``fastb_buf8_m20``)
P4     Leaf span of 150 um in place of 200 um      0.10 mW,     +0.298 / +0.073 /       no
       (``fastb_buf8_span150``)                    within the   -0.151
                                                   noise
=====  ==========================================  ===========  ======================  ===

The tree and the margin of P3 were measured together: with a margin of
0.1 ns and ``buf_2`` and ``buf_4`` at the leaves (``fastb_buf8_m10``) the
tree saved 0.65 mW but kept -0.060 ns at 1.1 times the capacitance, so the
margin costs about 0.3 mW and buys the fill aims.

P1 to P4 bring the routed own estimate from 23.632 to 22.797 mW (0.84 mW).
Sign-off read 0.11 to 0.12 mW below the own estimate on release 1.4 and on
the trials, so with the addition of section 18.2 the level is estimated at
23.520 - 0.84 + 1.062 = 23.74 mW: 0.26 mW under the limit, 0.04 mW short of
the aim of 0.3 mW. In that trial sign-off gives a skew of 0.282 ns
(release 1.4: 0.155 ns), port registers within 0.077 ns of the mean
(0.052 ns), a clock slew of 60 ps (65 ps), and 0.251 and 0.241 ns of skew at
spans of 100 and 200 um, a move of 0.031 and 0.041 ns.

The three sets of levers tried, with the reason each was or was not taken:

- Set 1, the tree of ``sg13g2_buf_2`` and ``buf_4`` only with P1, P2 and
  the margin and ECO of P3 (``fastb_buf4_m20``): 22.304 mW own, 23.244 mW in sign-off with the
  addition, 0.76 mW under the limit. It misses two tree aims of release 1.4:
  the ring's port registers lie 0.136 ns from their mean (``u_ring.shift_q``),
  and the skew moves by 0.095 ns between spans of 200 and 250 um. Its clock
  arrives 0.43 ns later than in release 1.4 at the slow corner, so the
  ``vliw_word`` hold arcs of its model grow by up to 0.26 ns at the fast
  corner. Building the ring's tree first with larger cells (two tree runs)
  broke the gated branches, and at 100 um the layout stopped on the router's
  flag on a net ahead of set or reset pins.
- Set 2, P1 to P4, taken: it meets every tree aim, keeps the clock within
  about 0.1 ns of release 1.4's arrival, and misses only the 0.3 mW aim by
  about 0.04 mW, within the noise of the estimate.
- Set 3, P1 and P2 with only ``sg13g2_buf_4`` at the register leaves
  and the upper tree as before (``cts_leaf_buffers``, ``fastb_leaf4``):
  0.10 mW, since the buffers that toggle every cycle also drive the clock
  gates, which the leaf setting leaves on ``buf_16``.

Levers measured and not taken:

- A tree of ``buf_2``, ``buf_4`` and ``buf_16`` drew 3.5 mW more than
  ``buf_2`` and ``buf_4`` alone after the trees.
- Density 0.85 with set 1: 0.59 mW more than at 0.95, for a fill margin of
  +0.106 ns at 1.2 times.
- The wider clock wires on the upper levels only (``cts_ndr`` half): no
  gain (+0.01 mW).
- A leaf span of 250 um with P1 and P2 and the tree of release 1.4, a
  layout without the reset tree, and set 1 at a skew limit of 0.05 ns each
  stopped on the router's flag on a net ahead of set or reset pins.
- Downsizing on the routed layout (``repair_timing -recover_power`` in the
  ECO of a trial, down to 0.1 ns of slack at 1.2 times the capacitance)
  took back every step and changed no cell, so the step was not kept.
- RTL clock gating: section 18.3. No RTL change is made, so the testbench,
  the lockstep against release 1.1 and the mutants of release 1.4 cover the
  revision's RTL, which is read from the same patched sources, and its final
  netlist is proved equal to it.

18.5 Reset tree
---------------

The reset tree of release 1.4 (section 16.4) stays as it is: it is built at
the start of the repair stage, from the placement, and its nets and buffers
are kept from every repair. The two trees act on each other in two ways:

- The reset buffers are placed before the clock tree is built, so the clock
  tree's leaves are clustered around them; run 034 saw the tree come out one
  level deeper with them. The clock tree changes neither the reset buffers
  nor their nets, and legalization after it moves a reset buffer by a few
  sites at most.
- Recovery and removal are measured against each reset pin's clock arrival.
  A later or more spread clock takes from removal at the fast corner and
  gives to recovery, and the reverse for an earlier one.

The recovery and removal of every reset pin at both corners stand in the run
record (``make fastb-reset-report``) beside release 1.4 (+3.553 ns slow,
+0.630 ns fast), with the cause of any drop. Removal must keep at least the
hold margin of repair (0.02 ns) at the fast corner, also with every
capacitance 10% and 20% higher, which the fill reports time.

18.6 Timing at the ports and for the chip
-----------------------------------------

Every relayout moves the model arcs: the port registers and their clock
arrivals move, and release 1.3 against 1.2, or 1.4 against 1.3, moved
single arcs by up to 0.9 ns. The chip's contract is the port budgets in
nanoseconds, which sign-off judges against the built tree, so a chip closed
to the budgets meets the revision. A chip closed against the arcs of the
1.4 models must time the revision with its own models, as at every release.
``scripts/compare_arcs.py`` lists every arc of the revision's three models
against release 1.4's with the change for the worse (a larger setup or hold
requirement, a later clock-to-output, an earlier shortest clock-to-output),
and the run record and the integration notes list the arcs that move by
more than 0.05 ns, the ``vliw_word`` hold first. A tree with the clock of
release 1.4 at its mean arrival keeps those moves smallest, which is one
reason set 2 is taken over set 1.

18.7 SRAM access power, checked
-------------------------------

The addition rests on the analysis putting the independent weighing of
section 18.2 on ``A_CLK``. The level's count is checked against the
addition (``make fastb-sram-energy``), and is seen failing once at
0.176 mW. The count is made on the same workload window as sign-off's
(3,856 to 17,617 ns); the enables' time at 1 is the same on every layout,
since the netlist is proved equal to the RTL and every simulation is
zero-delay.

18.8 Verification and acceptance
--------------------------------

- The revision's RTL and testbench are those of release 1.4, read from the
  same patched sources; its design description sets ``clk`` to 6.25 ns, so
  every bench run of sign-off, ``workload`` among them, runs at 160 MHz. The
  final netlist is proved equal to the RTL. No register is new, so no gate
  opens in a new cycle, and scan shift of all ten chains runs on the final
  netlist.
- The abstract's cell, size and pins equal those of release 1.4 (``make
  fastb-check-pins``, seen failing on a pin moved by one track).
- Own checks, in order with sign-off: loop report at both corners, hold
  report by class, floorplan check and self-test, view check, four-state,
  scan shift, power estimate and its self-test, idle power, the SRAM count
  against the addition, the reset report, the fill margin (failing on a
  miss of its aims) and the pin comparison. The fill margin also runs among
  the own checks of releases 1.4 (at least zero at 1.1 times) and 1.5 (at
  least zero at 1.2 times).
- Acceptance: SIGNOFF PASS with ``power_mw`` at most 24.0 including the
  addition, aiming at 23.7 mW; the tree aims of release 1.4 (clock slew at
  most 150 ps, port registers within 0.1 ns of the mean arrival, skew moving
  by less than 0.05 ns with the leaf span 50 um shorter and longer); hold
  classes at or above their 1.4 figures or each drop with its reason;
  recovery and removal as in section 18.5; setup slack of at least zero
  with every capacitance 10% higher and no worse than -0.192 ns at 20%.
- Figures for the chip in the run record: power by group and by unit on the
  same window (sign-off, and with the count), idle power, energy per FIR
  output, each lever's saving beside its estimate, setup and hold at both
  corners, loop, recovery and removal, the trees' and repair buffers, delay
  cells, skew and port spread, static drop, congestion at global route,
  fill margin, cells and area, and the arcs that differ.
- Release: ``views/1.6`` with its manifest and ``check-views``; the
  integration notes and release notes state that release 1.6 supersedes
  release 1.4, whose counted power exceeds its limit; ``make signoff`` from
  a clean checkout signs off releases 1.0 to 1.5 unchanged and then the
  revision; CI runs the revision's flow through global placement with its
  floorplan check.

19 Tall outline (release 1.7)
=============================

19.1 Sources and aim
--------------------

``alc_cluster_tall`` is a derivative of release 1.6 for a chip that stacks
two clusters in a column on each side of a vertical stream register file.
The cluster faces the stream register file with a vertical edge and takes
the VLIW word, the stall and the ring from a broadcast channel on the
column's outer side. Its RTL, testbench, clocks and port budgets are those
of release 1.6 (``clk`` at 6.25 ns, ``clk_ring`` at 40 ns, every clock at
40 ns in shift, the same budgets in nanoseconds), and its final netlist is
proved equal to that RTL. Its limits (``signoff/alc_cluster_tall.limits.toml``)
are those of release 1.6 with one more goal, ``die_aspect`` = die height
over die width between 1.28 and 1.32. The die is at most 1,125,000 um2,
``power_mw`` at most 24.0 mW on the run ``workload`` with the SRAM access
power added as in section 18.2, and the aim is 0.3 mW below that, 23.7 mW,
as for release 1.6. The cell name stays ``alc_cluster``. The chip's west
column places the macro as drawn (R0), with its streams on the east edge;
its east column places it mirrored about its vertical axis (MY), with its
streams on the west edge. The macro is not turned by 90 degrees, because
its metal would then run across the chip's preferred directions. Releases
1.0 to 1.6 build as they are: the derivative's floorplan, macro and pin
steps are scripts of their own or settings that no released level sets.

19.2 Outline
------------

The outline follows from the synthesized area of release 1.6 and the SRAMs
on the site grid (0.48 um) and the row grid (3.78 um), with the margins of
every release (14.88 um beside and 15.12 um above and below the core).

===================================  ===================  ============
Step                                 Width x height (um)  Area (um2)
===================================  ===================  ============
Standard cells, scan flops (1.6)                          407,627
Six SRAMs (416.64 x 118.78 um)                            296,931
Die at most 1,125,000 um2, 1.3:1     930.27 x 1209.35     1,125,000
Core, 1,874 sites and 312 rows       899.52 x 1179.36     1,060,858
Die                                  929.28 x 1209.60     1,124,057
===================================  ===================  ============

The die aspect is 1209.60 / 929.28 = 1.3017, inside 1.28 to 1.32, and the
core aspect (width over height) is 0.7627. One row more (313) would put the
die above 1,125,000 um2. One site column more (core 900.00 um, die
1,124,639 um2) would still fit, but its straps cannot stand symmetric about
the vertical axis (section 19.5), so the core is one site narrower. The
starting utilization is 704,558 / 1,060,858 = 66.4%, as in release 1.6
(66.4% on a core of 1,061,120 um2). The die width is a whole number of
0.48 um tracks (1,936), so the vertical tracks of Metal2 and Metal4 fall on
the same grid in R0 and MY; the height is 2,880 tracks of 0.42 um, and MY
keeps every y.

19.3 Edges and pins
-------------------

The pins are listed in the following table. Positions are die coordinates
of arrangements A and C (section 19.4).

==================  =====  ======================================  ======  ==========  ===================
Edge and group      Pins   Order                                   Layer   Pitch       Span (um)
==================  =====  ======================================  ======  ==========  ===================
West, broadcast     145    south to north: ``scan_in``,            Metal3  3.78 um     y = 332.64 to
                           ``scan_out``, ring and ``rst_ring_n``,          (9 tracks)  876.96
                           ``clk_ring``, ``vliw_valid``, lower
                           VLIW half, ``scan_en``, ``test_mode``,
                           ``rst_n``, ``clk``, upper VLIW half,
                           ``vliw_stall``
East, stream in     34     ``sin_valid`` nearest the inbound       Metal3  3.36 um     half of the pocket
                           pair, ``sin_data[0:31]``,                       (8 tracks)  on the inbound side
                           ``sin_ready``
East, stream out    34     ``sout_valid`` nearest the outbound     Metal3  3.36 um     half of the pocket
                           pair, ``sout_data[31:0]``,                      (8 tracks)  on the outbound side
                           ``sout_ready``
==================  =====  ======================================  ======  ==========  ===================

- The west pins keep the order of release 1.6, so the chip's broadcast
  channel meets them in the same sequence. At 9 tracks they span 544 um of
  the 1,179 um edge, as in release 1.6 (545 um), which keeps the distance
  from each VLIW pin to its port register and so the ``vliw_*`` arcs near
  release 1.6's. They are centred on the die height in A and C, and on the
  edge below the scratchpad pair in B (y = 179.76 to 724.08 um).
- The stream pins stand on the east edge in the pocket between the two
  stream pairs, each group centred in its half of the pocket (297.02 um
  high, about 129 um for each group less the gaps), 20 um clear of each
  SRAM. Each group of 34 spans 111 um. No pin stands beside an SRAM, and
  the floorplan check fails on a stream pin outside the pocket.
- All signal pins are on Metal3, the horizontal layer; Metal2 and Metal4
  are vertical. Every pin centre lies on the 0.42 um track grid, which MY
  keeps.
- ``clk`` is the 88th west pin from the south, at y = 661.50 um in A and
  C, and ``rst_n`` the pin below it (657.72 um). The root buffer of each
  tree stands beside its pin, and the trunk runs east into the band.
- Under MY every pin keeps its y and its layer; the stream pins move to
  the west edge, facing the stream register file, and the broadcast pins
  to the east edge, facing the column's outer channel.

19.4 SRAM arrangements
----------------------

The SRAMs stay 416.64 um wide. The kit's abstract lists X, Y and R90
symmetry, but R90 would turn the macro's Metal2 pins and its Metal4 supply
bands across their layers' directions, so only R0 and MX are used, as in
every release. Two SRAMs take 833.28 of the 900 um core width, so the
pairs stay stacked with their pin edges facing a channel of 51.32 um (the
lower macro MX, the upper R0). Their signal pins spread over the whole
long edge, ``A_CLK`` and the controls in the middle at about 203 um.

The data flow sets which wires are critical. The inbound pair is written
from registers of the stream logic and read into the stream word register,
and the outbound pair is read into its prefetch registers beside it, so
those paths run from register to register and cross the core in a cycle.
The outbound and scratchpad pairs are written from the crossbar, whose
data comes from an ALU or multiplier result in the same cycle. In release
1.6 that class is the worst setup path (an ALU operand register through
the ALU and crossbar to ``u_obuf0`` ``A_DIN[14]``, about 978 um; +0.298 ns
routed, +0.073 ns with every capacitance 1.1 times). So the arrangement is
judged first by the distance from the ALUs to the far ``A_DIN`` pins of
the outbound and scratchpad pairs.

Three arrangements are derived. Positions are core coordinates (um) of the
lower macro (MX) and upper macro (R0) of each pair, on the site and row
grid, as the macro script builds them from the outline.

==============  ===========================  ===========================  ===========================
Pair            A, column                    B, corner                    C, write pairs together
==============  ===========================  ===========================  ===========================
Scratchpad      x 482.88, y 888.30, 1058.40  x 0.00, y 888.30, 1058.40    x 482.88, y 888.30, 1058.40
Inbound         x 482.88, y 585.90, 756.00   x 482.88, y 737.10, 907.20   x 482.88, y 0.00, 170.10
Outbound        x 482.88, y 0.00, 170.10     x 482.88, y 151.20, 321.30   x 482.88, y 585.90, 756.00
Pocket (y)      288.88 to 585.90             440.08 to 737.10             288.88 to 585.90
==============  ===========================  ===========================  ===========================

- A puts the three pairs in one column at the east edge, from the north:
  scratchpad, inbound, pocket, outbound. The pairs are 13.52 um apart
  between the scratchpad and inbound pairs (the two halos and the row
  grid). The band west of the column is 472.88 um wide over the whole
  height, and every channel opens west into it.
- B puts the stream pairs round a pocket centred on the east edge and the
  scratchpad pair in the north-west corner. Its channel opens only to the
  east, into a gap of 66.24 um between the SRAMs (46.24 um of rows, with a
  VSS strap in it), and the region of 472.88 x 153 um above the inbound
  pair joins the band only through that gap. The west pins move below the
  scratchpad pair.
- C keeps A's column and reverses the order below the scratchpad pair:
  scratchpad, outbound, pocket, inbound. The two pairs that the crossbar
  writes stand next to each other, and the inbound pair, whose paths are
  all registered, takes the south-east corner.

The distances in the following table are Manhattan estimates, from the
ALUs at the best place in the band for the two write pairs to the far
``A_DIN`` pin (x = 896 um), and through the channel mouth where it opens
on one side only. Release 1.6 is measured on its final layout.

=========================================  =======  =======  =======  =======
Distance (um)                              1.6      A        B        C
=========================================  =======  =======  =======  =======
ALU to far outbound ``A_DIN``              978      940      815      647
ALU to far scratchpad ``A_DIN``            727      940      815      647
Pocket to the inbound channel              540      about    about    about
                                                    520      520      700
Pocket to the outbound channel             about    about    about    about
                                           540      500      520      500
Inbound channel to the band's centre       695      590      710      about
(stream word register to the crossbar)                                1,050
Clock pin to the farthest register         1,850    1,417    1,230    1,417
=========================================  =======  =======  =======  =======

C shortens the worst class by about 330 um against release 1.6, at the
cost of a longer registered path from the inbound pair's read register
into the crossbar, which has no ALU in it. A lengthens neither class much
but puts the ALUs midway between two corners. B's scratchpad wires turn
back along the channel through the 66.24 um gap, which must also carry
about 120 scratchpad nets and every wire of the region above the inbound
pair on about 167 usable vertical tracks. C was expected to be taken. All
three are built to placement and after the trees and judged by the
level's own power estimate, the worst path of each class at the slow corner
(the write class, the SRAM read classes, the stream registers against the
inbound ``A_DIN`` and from the outbound ``A_DOUT``, the loop) and the
half-perimeter wire length, and the best one or two at global route by the
congestion map, as run 034 judged its three.

Rows outside the halos total about 724,000 um2 in A and C (the band
558,000, the pocket 426.64 x 287 um, three channels) and 716,000 um2 in B,
against 723,906 um2 in release 1.2's outline. The prefetch registers of
the outbound pair and the stream word register are expected in their
channels, beside ``A_DOUT``; where they land is read from the placement
(``scripts/region_use.py``), and the two read classes are reported beside
release 1.6's. The halos stay 10 um beside and 5 um above and below each
SRAM.

The layouts decided otherwise (run 038). The write paths kept more than
0.5 ns of slack after the trees in every arrangement, so C's shorter write
wires bought nothing, while A drew the least power after routing (22.44 mW
own at a leaf span of 100 um, against 22.91 mW for C). A is taken, with the
scratchpad pair in the north-east corner, the inbound pair below it, the
pocket and the outbound pair in the south-east corner. Its stream pins lie
in the pocket between die y = 304.0 and 601.0 um, ``sin_*`` in the upper
half beside the inbound pair and ``sout_*`` in the lower half.

19.5 Power grid
---------------

The grid keeps the layers and widths of section 11.2: Metal1 rails on every
row edge, TopMetal1 straps of 4.0 um at a pitch of 100 um per net (VDD and
VSS 50 um apart) over the whole core height, and Metal5 stripes of 1.6 um
at 22.68 um over each SRAM only. The straps are the block's supply pins.
They stand symmetric about the die's vertical axis (x = 464.64 um), with a
VSS strap on it, as listed in the following table.

=====  ================================  ================================
Net    R0, centre x (um)                 MY, centre x (um)
=====  ================================  ================================
VSS    64.64 + 100 n, n = 0 to 8         864.64 - 100 n, the same nine
VDD    114.64 + 100 n, n = 0 to 7        814.64 - 100 n, the same eight
=====  ================================  ================================

The grid builder places a strap whose centre lies on the core edge, so in
a core of 900.00 um a ninth VDD strap stood on its east edge (914.88 um) with
no partner, and the core is 899.52 um wide instead. The floorplan check
fails if any TopMetal1 strap lacks a strap of its net at 929.28 um less its
x. A chip grid that meets the straps of one column therefore meets those of
the other: with the macro's origin 64.64 um short of a chip VSS position on
a 100 um grid, its VSS straps fall on the chip's VSS positions and its VDD
straps 50 um from them, in both orientations. The straps run from
y = 15.12 to 1194.48 um, symmetric in y as well. The abstract declares
``SYMMETRY Y``, the mirror that the chip uses, and nothing more: MX would
reverse the broadcast pins' order.

Static drop is estimated at the sign-off power of release 1.6 (22.7 mW in
analysis, 18.9 mA per net at 1.2 V), the basis of section 11.2's 1% share
(12 mV). The project's own drop report runs at an activity of 0.2 (79.4 mW
on release 1.6) and feeds each strap along its length; it measured 0.187%
on release 1.6 in sign-off, and rail drop dominates it.

- Rails: the same current flows through the same rail length per strap as
  in release 1.2, 92 uA per 100 um and 1.2 mV between straps. The rails'
  free ends reach 50 um (VSS) and 100 um (VDD) from the core edge to the
  first strap; the VDD end drops about 1.4 mV along its length and 1.1 mV
  in its stack.
- Straps, fed by the chip at their ends only: each VDD strap feeds a band
  of 100 um over 1,179 um, 2.4 mA; at 0.00525 ohm/um the drop at the middle
  is I R L / 8 = 2.4 mA x 6.19 ohm / 8 = 1.9 mV, and 2.8 mV for the busiest
  band (1.5 times the mean). The point furthest from any feed is the middle
  of the core height on the VDD rail's free end: about 1.4 + 1.1 + 2.8 =
  5.3 mV, 0.44% of the supply, within the block's 12 mV. At the activity of
  the own report (3.5 times the current) the same sum is about 19 mV, 1.6%,
  within sign-off's 3%. A chip that feeds the straps from TopMetal2 along
  their length removes most of the strap term.
- Metal5 stripes over the column: the SRAMs lie under four straps of each
  net (VDD at core x = 499.76 to 799.76, VSS at 549.76 to 849.76 um), and
  the VDD stripes end 99.76 um past their last strap, against 89.12 um in release
  1.2, which raises their drop from about 2.0 to 2.5 mV. B's scratchpad
  pair lies under VDD at 100 to 400 and VSS at 50 to 350 um.
- No strap stands within 30 um beside the open end of a pair (section
  14.5): the column's west ends are at die x = 497.76 um, with straps at
  464.64 (33.12 um outside) and 514.64 um (over the SRAMs).

19.6 Clock and reset trees
--------------------------

The trees keep the settings of release 1.6 (sections 18.4 and 18.5) but
for the leaf span, which is 100 um (run 038): a tree of ``sg13g2_buf_2``,
``buf_4`` and ``buf_8``, SRAM taps of ``buf_4`` and ``buf_8``, no SRAM
buffers, the reset tree of section 16.4. The root stands at the west edge at y = 661.50 um. The
farthest register lies about 1,417 um away in A and C (the far ends of the
corner channels) against about 1,850 um in release 1.6, so the trunk is
shorter and no branch runs across a pair. The aims are those of release
1.6: slew at most 150 ps, port registers within 0.1 ns of the mean
arrival, skew moving by less than 0.05 ns with the span 50 um shorter and
longer, recovery and removal of the compute reset at both corners.

19.7 Ports and model arcs
-------------------------

- ``vliw_*`` (3.75 ns budget, 2.5 ns left at 6.25 ns): the pins and the
  issue queue's port registers keep their span and their distance from the
  west edge, so the paths stay as in release 1.6. The word's broadcast to
  the units runs from the port registers, inside the cycle, and is judged
  in the timing report.
- ``sin_*`` and ``sout_*`` (3.0 ns): the stream port registers sit in the
  pocket within about 150 um of their pins. ``sin_ready`` and
  ``sout_valid`` come from registers, and ``sout_ready`` feeds the
  outbound pop logic as in release 1.6.
- ``ring_*`` (18 ns) and the test pins keep ample budgets.
- Every arc moves with its pin and with the tree. The shorter trunk is
  expected to bring the clock earlier (release 1.6: 1.442 ns mean latency
  at the slow corner), so clock-to-output arcs shorten and input hold
  requirements shrink, while input setup requirements grow by the same
  amount. ``scripts/compare_arcs.py`` lists every arc against release
  1.6's, and the run record lists those that move by more than 0.05 ns.

19.8 Power
----------

Release 1.6 signs off at 23.739 mW with 1.062 mW of access power added,
0.261 mW under the limit and 0.039 mW above the aim of 23.7 mW, with every
lever of section 18.4 in place. The derivative's RTL, workload and access
count are the same, so it differs only by wire and buffers.

- Signal wire: weighted by bits, C moves the write bits of the outbound
  and scratchpad pairs (16 and 32, with about 24 address and enable nets)
  closer to the ALUs by 330 and 80 um, and the inbound read bits (32) away
  by about 350 um, so the routed wire (1.428 m in release 1.6) changes by
  well under 1% and the power by less than 0.05 mW either way. A adds
  about 33 mm (2.3%, about +0.1 mW).
- Clock tree: release 1.6's tree took 4.74 mW in its sign-off instance
  table (1,121 buffers, run 036). A trunk about 430 um shorter to the
  farthest register is expected to save a few tens of buffers.
- The estimate is 23.6 to 23.8 mW with the count, so the aim is not
  assured by the outline alone. The reserve lever is the tree of
  ``sg13g2_buf_2`` and ``buf_4`` only (set 1 of section 18.4), which saved
  0.43 mW in sign-off in the wide outline but spread the ring's port
  registers by 0.136 ns and moved the skew by 0.095 ns with span; in a
  core whose farthest register is 430 um nearer, its branches are shorter,
  and it is tried on the taken arrangement against the same aims. If
  neither meets 23.7 mW with the tree aims met, the aim stays open with its
  best figure.
- Outcome (run 038): the tree of ``buf_2`` and ``buf_4`` saved 0.85 mW
  after the trees but again spread the port registers (0.111 to 0.185 ns)
  and moved the skew by 0.057 ns with span. The leaf span of 100 um saved
  0.2 to 0.6 mW against 150 um and is taken. No trial kept every tree aim
  and 23.7 mW together: the taken layout meets the power aim, and its
  stream port registers arrive 0.112 ns after the mean at the slow corner,
  against the aim of 0.1 ns.

19.9 Verification and acceptance
--------------------------------

- The final netlist is proved equal to the RTL of release 1.6; scan shift
  of all ten chains and four-state run on it.
- The floorplan check holds the pin sides (``sin_*`` and ``sout_*`` east,
  the rest west), each pin's distance from any SRAM that reaches its edge,
  the die aspect (1.28 to 1.32), the macro orientations, rows and
  channels, the halos, the straps' symmetry about the vertical axis, the
  chains and the routing layers. Its self-tests move ``sin_valid`` to the
  south edge, move ``sin_data[0]`` beside an SRAM on the east edge, and
  move one strap by 0.48 um; each must fail.
- The abstract carries ``SYMMETRY Y`` so that a chip may place it in MY.
- Own checks with sign-off: loop report at both corners, hold report by
  class, floorplan check and self-tests, static drop, view check,
  four-state, scan shift, power estimate and its self-test, idle power,
  SRAM count against the addition, reset report, fill margin with the aims
  of release 1.6 (at least zero at 1.1 times, no worse than -0.192 ns at
  1.2 times), arc comparison against release 1.6, equivalence of the final
  netlist.
- Acceptance: SIGNOFF PASS with ``power_mw`` at most 24.0 mW with the
  addition, aiming at 23.7 mW; the tree aims of section 19.6; hold classes
  at or above their 1.6 figures or each drop with its cause; the write
  class at 1.0, 1.1 and 1.2 times the capacitance no worse than release
  1.6's (+0.298, +0.073 and -0.151 ns); figures for the chip in the run
  record (power by group and unit, idle power, energy per FIR output,
  slack, loop, recovery and removal, trees, repair and hold buffers, delay
  cells, skew and port spread, static drop, congestion, wire length, fill
  margin, cells and area, arcs).

20 Compact outline (release 1.8)
================================

20.1 Sources and aim
--------------------

``alc_cluster_compact`` is an area revision of release 1.6 for the
four-cluster chip, which takes the macro four times. Its RTL, testbench,
clocks and port budgets are those of release 1.6 (``clk`` at 6.25 ns,
``clk_ring`` at 40 ns, every clock at 40 ns in shift, the same budgets in
nanoseconds), and its final netlist is proved equal to that RTL. Its limits
(``signoff/alc_cluster_compact.limits.toml``) are those of release 1.6 with
the die at most 1,069,000 um2 and one more goal, ``die_aspect`` = die width
over die height between 1.28 and 1.32. ``power_mw`` stays at most 24.0 mW on
the run ``workload`` with the SRAM access power added as in section 18.2,
and the aim is 0.3 mW below that, 23.7 mW. The pins keep the sides and the
order of release 1.6: streams on the south edge, inbound left and outbound
right of centre, and the VLIW word, stall, ring, clocks, resets and test
pins on the west edge. The cell name stays ``alc_cluster``. Releases 1.0 to
1.7 build as they are: the revision's macro step is a script of its own
(``flow/macros_compact.tcl``), and its other steps take the released
scripts with settings that no released level sets.

20.2 Cells that the layout adds
-------------------------------

The census (``scripts/census.py``, ``make census``) reads every stage's DEF
of a level, the synthesized and final netlists and the per-instance power of
the workload at the typical corner, and sorts each cell that is not in the
synthesized netlist by class, by the stage that first has it and by the
cause read from its nets. On release 1.6 it reconciles exactly: 20,162
cells and 407,627 um2 from synthesis, 7,973 cells and 82,882 um2 added,
78,005 um2 from the swap to scan flops, 2,436 cells and 21,891 um2 taken
out (1,998 of them buffers of synthesis), 25,699 cells and 546,613 um2 in
the final layout. The following table lists the added classes of release
1.6 with the command that inserted them.

==========================  ======  ======  =====  =======================================
Class                       Cells   um2     mW     Inserted by (stage: cells)
==========================  ======  ======  =====  =======================================
Repair buffers              4,434   34,007  2.552  placement's timing repair (3_1: 2,545),
(rebuffer, fanout,                                 repair_design and repair_timing
load_slew)                                         -setup (3_3: 587, 4_1: 1,124,
                                                   5_1: 176, 5_3: 2)
Clock-tree buffers          1,121   20,817  4.797  clock_tree_synthesis (4_1)
Reset-tree buffers          744     12,929  0.004  the planned reset tree (3_3)
Tie cells                   596     4,326   0.000  repair_design (3_3)
Rebuilt logic (remap)       529     5,024   0.280  repair_timing -setup (4_1: 479, 5_1: 50)
Hold buffers                260     1,887   0.007  repair_timing -hold (4_1, 5_1, 5_3)
Delay cells                 201     3,208   0.085  repair_timing -hold, of which 122 are
                                                   port buffers resized at 5_1
Port buffers                88      684     0.010  buffer_ports (3_3)
All added                   7,973   82,882  7.735
==========================  ======  ======  =====  =======================================

The causes, read from the nets (``build/census`` output of release 1.6):

- Repair buffers by driver: ``scan_en`` takes 1,076 buffers for its 5,618
  pins (9,429 um2, no power in func). The crossbar's write data into the
  register files, driven by logic behind the ALUs, multipliers and divider,
  take about 1,100 (0.81 mW), the issue stage's decodes and selects into the
  units and files about 810, register outputs 636 (0.50 mW), the compute
  reset's logic branch 63, the ring reset 45, ``ring_capture`` 34, and a
  dead chain on a tie net 26. Nets of 9 to 32 pins carry 2,477 buffers
  (56%) and 2.31 mW, of which 0.34 mW is the buffers' internal power; the
  rest is the wire and pins they drive, which stay. The fanout limit of 8
  alone requires at least 1,586 of these 2,477.
- Hold buffers and delay cells (461) by cause: port inputs 210 (2,608 um2,
  behind 112 ``vliw_word``, 85 ``sin_data`` and 13 ``scan_in`` pins), SRAM
  inputs 163 (1,818 um2, ahead of 113 ``A_DIN``, 49 ``A_ADDR`` and 44
  ``A_BM`` pins), scan shift 48, register to register 34. Every scan and register hold cell sits on a
  link between flops on different clock leaves; none of the 1,941 scan links
  within one leaf needed one.
- Clock-tree buffers: 853 leaves (3.292 mW, 1.504 mW internal, in the
  instance table of release 1.6's routed power estimate) and 268 above them
  (1.505 mW). The leaves aim at a slew of 83.6 ps at the registers and drive
  at most 8 pins (the tree stage's log).
- Reset tree: 743 buffers in 5 levels at a fanout of 8 and the logic
  branch's buffer.

20.3 Levers
-----------

The classes are bounded by two rules that the revision keeps. Sign-off
holds every net of an IHP design, clock nets included, to a fanout of 8
(``signoff help timing``, electrical), so the repair of the write data and
selects, the reset tree and the clock leaves cannot take more pins a
driver. The port budgets keep a minimum input delay of 0 ns, and repair keeps
0.08 ns of hold margin at the port registers (section 16.4), which sets the
port-input hold cells. The levers that remain act on the clock tree, which draws 4.8 mW,
and on the placement that the wires follow.

======  ============================================  ===============  ==========================================
Lever   Change and cause                              Expected saving  Risk, and the check that covers it
======  ============================================  ===============  ==========================================
C1      Scratchpad pair out of the middle of the      Congestion at    Longer scratchpad wires from the ALUs'
        north edge (section 20.5): the wires into     global route,    address registers; path classes at
        its channel turn round its south-west         0.1 to 0.3 mW    placement and after the trees
        corner through the logic                      of wire
C2      Leaf span 100 um in place of 150 um: shorter  0.2 to 0.6 mW    Skew's move with span; port-register
        leaf wires (run 038)                          (release 1.7)    spread; sign-off clocks check
C3      Tree of ``sg13g2_buf_2`` and ``buf_4`` only   0.4 to 0.8 mW    Port registers spread 0.111 to 0.185 ns
        (set 1 of section 18.4): fewer strong                          in release 1.7; later clock, larger
        buffers toggling every cycle                                   ``vliw_word`` hold arcs; sign-off clocks
                                                                       check, compare-arcs
C4      Repair margin 0.1 ns in place of 0.2 ns       None without     Fill margin at 1.1 times the capacitance
        before routing                                the fill aims    (-0.060 ns in run 036, nothing saved at
                                                      broken           100 um in run 038); make fill-margin
C5      Planned tree on ``scan_en`` at a fanout of 8  272 cells and    A change to the released reset-tree and
        (703 + 88 + 11 + 2 = 804 buffers against      2,380 um2, no    repair scripts; shift-mode setup at the
        1,076)                                        power            ``scan_en`` pins in the merged layout
                                                                       mode; a tree built before the clock tree
                                                                       made that tree a level deeper in run 034
======  ============================================  ===============  ==========================================

Levers that the census offers and the revision does not take:

- A fanout limit of 16 for the write data, the selects, the reset tree
  (743 to 348 buffers) and the clock leaves: sign-off's fanout limit of 8
  forbids it.
- Chain order by clock leaf for the 48 scan hold cells (348 um2), and
  shared tie cells for 596 tie cells: no power, below 1% of the area.
- C4: the margin bought the fill aims in release 1.6, and no measurement
  shows a saving without breaking them.
- C5: no power, under 0.5% of the cell area, and a change to scripts that
  every released level builds with.
- A larger early clock for the SRAMs against their 163 hold cells: tried in
  run 032, it removed 8 to 11 cells.

20.4 Outline
------------

The outline follows from the synthesized area of release 1.6 and the SRAMs
on the site grid (0.48 um) and the row grid (3.78 um), with the margins of
every release (14.88 um beside and 15.12 um above and below the core), as
listed in the following table.

===================================  ===================  ============
Step                                 Width x height (um)  Area (um2)
===================================  ===================  ============
Standard cells, scan flops (1.6)                          407,627
Six SRAMs (416.64 x 118.78 um)                            296,931
Core at 70%, 1.3:1                   1143.90 x 879.92     1,006,511
Core, 2,392 sites and 232 rows       1148.16 x 876.96     1,006,891
Die                                  1177.92 x 907.20     1,068,609
===================================  ===================  ============

The die aspect is 1177.92 / 907.20 = 1.2984 and the die is 391 um2 under
its limit; one row more (233 rows, die 910.98 um high) would put it above
1,069,000 um2 at this width. The starting utilization is 704,558 /
1,006,891 = 69.97%. The die is 55,816 um2 (5.0%) and the core 54,229 um2
(5.1%) smaller than release 1.6's.

The standard cells of release 1.6's routed layout (546,613 um2) fill 71.5%
of its core less the SRAMs (764,189 um2) and would fill 77.0% of the new
core less the SRAMs (709,960 um2). Counted on the rows that the halos and
channels leave (727,827 um2 in release 1.6, about 676,000 um2 here), the
densities are 75.1% and 80.9%. The cells that the layout adds are not cut
by area (section 20.3), so the rows of the new core stand at about 81%.

Routing capacity, on the signal layers over the core less the SRAMs (Metal1
to Metal4 are blocked over them) and Metal5 over the whole core less its
supply stripes, against release 1.6's routed wire (1,431,486 um in all):

======  =====  ============================  ==========================
Layer   Pitch  Release 1.6, used / tracks    Compact, at 1.6's wire
======  =====  ============================  ==========================
Metal2  0.48   355,828 / 1,592,000 um, 22%   24%
Metal3  0.42   547,295 / 1,819,000 um, 30%   32%
Metal4  0.48   275,980 / 1,592,000 um, 17%   19%
Metal5  0.42   235,118 / 2,173,000 um, 11%   11%
======  =====  ============================  ==========================

The means stay low; the overflow of release 1.6 (56 gcell edges at global
route, each by at most two tracks) came from hot spots, chiefly where the
wires into the scratchpad channel turn round the pair's corners (run 027).
A standard-cell region 7.1% smaller that keeps the same hot spots is
expected to overflow more there, so each arrangement is judged by its
congestion map at global route. The layer means do not show the channels:
a pair's channel of 51.32 um carries about 61 Metal3 tracks at half use and
104 Metal5 tracks, and a channel that opens at one end only (B's
scratchpad and outbound pairs) takes all its wires through that mouth.

20.5 SRAM arrangements
----------------------

The data flow places the stream pairs: the inbound pair is written from the
``sin_*`` pins and the outbound pair read towards the ``sout_*`` pins, both
on the south edge, so the stream pairs keep the south corners of release
1.6, each with its channel opening towards the pins. The scratchpad pair
serves the ALUs' loads and stores over the crossbar and has no pin. Three
places for it were laid out to placement, after the trees and to global
route, each pair with its channel of 51.32 um and halos of 10 um beside and
5 um above and below each SRAM:

- A, as release 1.6: the scratchpad pair centred on the north edge, its
  channel open at both ends. The logic wraps round it, and the wires into
  the channel turn round its corners.
- B: the scratchpad pair in the north-east corner above the outbound pair,
  297.02 um apart (287 um of rows after the halos). The logic keeps the
  region west of the east column (x below 746.40 um, about 526,600 um2 of
  rows), facing the west pins, and the gap between the east pairs with the
  two channels (149,615 um2 of rows, 22%), reached only through the gap's
  west face and the channels' west mouths. The scratchpad channel opens
  towards the logic at its west end only.
- S: the two scratchpad banks side by side at the north edge, each with its
  pins facing down into the core and no channel between them.

The arrangement taken is the one with the least own power after the trees
and no worse congestion than release 1.6 at global route, provided that the
worst path of each class at the slow corner stays within 0.1 ns of the
others. The register files that the placer puts into B's gap (in the first
B layout all 340 flops of ``u_rf_div_b`` and of ``u_rf_mul0_a``) lie about
790 um from ALU0's result, on the one-cycle bypass loop, which the loop
report times at both corners.

20.6 Power grid
---------------

The grid keeps the layers, widths and pitch of release 1.6: Metal1 rails on
every row edge, TopMetal1 straps of 4.0 um at a pitch of 100 um per net
(VDD and VSS 50 um apart) over the whole core height, and Metal5 stripes of
1.6 um at 22.68 um over each SRAM. No strap stands within 30 um beside the
open end of a pair (section 14.5): with the straps' centres at core
x = 49.04 + 50 n um (die x = 63.92 + 50 n), B's nearest strap edges stand
30.40 um east of the inbound pair's open end (die x = 431.52 um) and
30.48 um west of the other pairs' open ends (746.40 um). With 4.0 um straps
every 50 um an end can be clear by 30 um on one side only, so the next
strap stands 15.52 um inside the east pairs' channel mouths, over their
channel rows. The floorplan check holds the 30 um where a level sets
``pdn_end_clearance``, and its self-test moves the strap east of the
inbound pair 2 um closer. The core holds 22 straps (11 of each net)
against 23 in release 1.6 (12 VSS and 11 VDD).

Static drop is estimated against release 1.6, which measured 0.187% in
sign-off. The straps span the core height, 876.96 um against 903.42 um,
and both cores hold 11 VDD straps, so each strap carries the same current
over a length 2.9% shorter; the strap term, which grows with the square of
the length, falls by about 6%, and the rails' term is unchanged (the same
current a rail length). The drop is expected near release 1.6's 0.187%,
far within sign-off's 3%.

20.7 Ports and model arcs
-------------------------

- ``vliw_*`` (3.75 ns budget, 2.5 ns left at 6.25 ns): the 145 west pins
  keep 9 tracks (3.78 um) and span 544 um above the inbound pair. Their
  port registers sit at the west edge of the logic, so the port paths keep
  release 1.6's length. The longest wire of the word is its broadcast from
  the issue queue to the units, inside the cycle; in the first B layout
  ``issue_word_q`` reaches its farthest first sink over 801 um against
  910 um in release 1.6, timed by the path classes.
- ``sin_*`` and ``sout_*`` (3.0 ns): the 68 south pins stand between the
  stream pairs (die x = 431.52 to 746.40 um, 315 um against 341 um in
  release 1.6), each group in its half, 20 um clear of each SRAM. The port
  registers sit within about 150 um of their pins.
- ``ring_*`` (18 ns) and the test pins keep ample budgets.
- Every arc moves with its pin and with the tree. The die is 26 um narrower
  and 26 um lower, so the clock pin sits lower on the west edge and the
  trunk to the farthest register (the east column's channels) is about
  60 um shorter; the mean clock arrival is expected within 0.1 ns of
  release 1.6's (1.442 ns at the slow corner) unless C3 is taken, which
  delays it by about 0.4 ns. ``make compact-compare-arcs`` lists every arc
  against release 1.6's.

20.8 Clock and reset trees
--------------------------

The trees keep the settings of release 1.6 but for the leaf span of lever
C2 and the cells of C3. The aims are those of release 1.6: clock slew at
most 150 ps, port registers within 0.1 ns of the mean arrival, skew moving
by less than 0.05 ns with the span 50 um shorter and longer, recovery and
removal of the compute reset at both corners. The reset tree stays at a
fanout of 8 (743 buffers in 5 levels).

The first B layouts measured both trees at a span of 100 um (run 040):
release 1.6's tree kept the port registers within 0.096 and 0.102 ns of the
mean, and the tree of ``buf_2`` and ``buf_4`` within 0.100 to 0.121 ns at
spans of 50 to 150 um and 0.107 ns with a skew limit of 0.08 ns. In both
the early port registers are the ``vliw_word`` and ``vliw_stall`` registers
beside the clock pin. Where the two aims cannot be met together, the power
aim is kept and the port-register spread is reported against its aim with
that cause: the chip takes four macros, so 0.7 mW a macro outweighs
0.02 ns of spread that sign-off's own limit (0.5 ns) covers many times.

20.9 Power
----------

Release 1.6 signs off at 23.739 mW with 1.062 mW of access power added,
0.261 mW under the limit. The revision's RTL, workload and access count are
the same, so it differs by wire, tree and buffers only.

- Signal wire: a standard-cell region 7.1% smaller shortens the wires of
  the logic by about 3.6% (the square root), about 0.1 mW of switching
  power. A crowded row
  raises repair and the length of detours, which takes some of it back.
- Clock tree: C2 saved 0.2 to 0.6 mW on the tall outline. C3 saved 0.85 mW
  after the trees there, at the cost of the port-register spread.
- Buffers: the census gives 2.55 mW to the repair buffers, of which
  0.39 mW is their internal power; the fanout limit fixes most of them, so
  no saving is counted.
- Estimate: the savings above, 0.4 to 1.0 mW in all, would bring the
  level to 22.7 to 23.3 mW with the count. Neighbouring trials differ by
  up to 0.7 mW routed (run 038), so a lever is judged against that noise
  and on more than one stage.
- Measured (run 040): B with release 1.6's tree at 100 um drew 22.881 mW
  routed by the own estimate, about 23.82 mW with the count and sign-off's
  usual 0.12 mW below the own estimate, over the aim. With C3 the same
  layout drew 22.161 mW, about 23.1 mW, so C3 is taken.

20.10 Verification and acceptance
---------------------------------

- Floorplan check with pin sides (streams south, the rest west), die aspect
  (width over height, 1.28 to 1.32), macros on the row and site grid and
  not turned, channels, halos and keep-outs, no pin beside an SRAM, pins on
  tracks, chains and routing layers. Its self-test moves ``sin_valid`` to
  the west edge and must fail.
- Own checks with sign-off: loop report at both corners, hold report by
  class, static drop, view check, four-state, scan shift of all ten chains,
  power estimate and its self-test, idle power, SRAM count against the
  addition, reset report, fill margin with the aims of release 1.6 (at
  least zero at 1.1 times, no worse than -0.192 ns at 1.2 times), arc
  comparison against release 1.6, equivalence of the final netlist.
- Acceptance: SIGNOFF PASS with ``power_mw`` at most 24.0 mW with the
  addition, aiming at 23.7 mW; the tree aims of section 20.8; hold classes
  at or above their 1.6 figures or each drop with its cause; figures for
  the chip in the run record (census of release 1.6 and the revision, power
  by group and unit, idle power, energy per FIR output, slack, loop,
  recovery and removal, skew and port spread, static drop, congestion, wire
  length, fill margin, cells and area, arcs).

21 Filled compact macro (release 1.9)
=====================================

21.1 Sources and aim
--------------------

``alc_cluster_compact_fill`` is release 1.8 filled for hand-off. Its cells,
wires, vias, pins and power grid are those of release 1.8's routed database
(``build/compact/flow/6_1_final.odb``), and a scripted stage adds fill
shapes on every layer that the macro owns: Activ, GatPoly, Metal1 to Metal5
and TopMetal1. TopMetal2 belongs to the chip and gets none. The cell name
stays ``alc_cluster``, and the RTL, testbench, constraints and limits are
those of release 1.8 with the kit's density rules judged
(``signoff/alc_cluster_compact_fill.limits.toml``, ``[decks] density =
true``). Releases 1.0 to 1.8 build as they are.

The locked limits judge the kit's density rules, TopMetal2's among them,
which the macro cannot meet because it leaves that layer to the chip. The
level is therefore accepted with SIGNOFF OPEN and ``TM2.c`` as the only open
item in ``signoff/pending`` (section 21.8), every other check passed, setup,
hold and loop slack at least zero at both corners and ``power_mw`` at most
24.0 mW with the SRAM access power added, all with the fill's capacitance,
and the fill margin of release 1.8 on top of the fill.

21.2 Baseline
-------------

The kit's density rules on release 1.8's GDS as built (run 042: sign-off's
``drc`` group alone with ``density = true``, its own output folder; the
density deck took 254 s on one thread). Window figures are those of
``scripts/density.py``, which counts as the deck does (drawing, filler and,
for Activ, its mask purpose, with slits taken out) and agrees with each
window that the deck flags. It takes four windows of 800 x 800 um at a step
of 400 um, the last flush with the far edge, one more than the deck checks
(the deck left the lower-left window, at 16.4% of Metal2, unchecked), so its
worst window is the stricter figure.

===========  =========================  ========  ============  ============  ======
Layer        Rules (section)            Die %     Worst window  Best window   Result
===========  =========================  ========  ============  ============  ======
Activ        AFil.g, g1, g2, g3 (5.6)   35.66     36.50         37.97         pass
GatPoly      GFil.g (5.9)               17.87     17.24         17.97         pass
Metal1       M1.j, k (5.16); M1Fil.h,   34.11     34.92         36.29         M1.j
             k (5.18)
Metal2       M2.j, k (5.17); M2Fil.h, k 17.50     14.76         17.90         j, Fil.h
Metal3       same                       21.47     19.48         22.70         j, Fil.h
Metal4       same                       18.68     14.18         19.66         j, Fil.h
Metal5       same                       8.73      8.27          9.81          j, Fil.h
TopMetal1    TM1.c, d (5.22)            7.23      7.36          7.36          TM1.c
TopMetal2    TM2.c, d (5.25)            0.00      0.00          0.00          TM2.c
===========  =========================  ========  ============  ============  ======

Minimums: 35% over the die for Activ and Metal1 to Metal5, 25% in any
window for Activ and the metals, 15% for GatPoly, 25% for TopMetal1 and
TopMetal2. Maximums: 55% (Activ), 60% (metals), 65% and 75% in a window,
70% (top metals). The six SRAMs (296,900 um2, 27.8% of the die) bring
their own layout: Metal1 39.1%, Metal2 36.5%, Metal3 40.2%, Metal4 47.3%
of their outline, Activ 37.0%, GatPoly 19.7%, and no Metal5, TopMetal1 or
mark of a no-fill area (``*.nofill``, ``NoMetFiller``). The rest of the die
holds Metal2 at about 10% and Metal5 at 6.5% (the straps and routes over the
SRAMs make up the rest of Metal5's 8.73%), so the minimum on the metals is
reached only by fill in the standard-cell region.

21.3 Fill shapes
----------------

Figures from *SG13G2 Layout Rules*, sections 5.6 (Activ:filler), 5.9
(GatPoly:filler), 5.18 (Metal(n):filler) and 5.23 (TopMetal1:filler), with
the values that the kit's DRC deck checks. The kit's rule values file gives
larger ones (2.0 um wide, 0.6 um apart) for its own filler pattern, which is
not used. All fill is drawn on the filler purpose (datatype 22), which the
density deck counts. The filler width and spacing rules are among the kit's
extra rules, which every run of the level includes (no run is a
``--release`` run, which leaves them out above 10,000 cells).

=========  ========================  ===================  =====================  ==================
Layer      Kit rules                 Shapes               Clearance              Held in
=========  ========================  ===================  =====================  ==================
Metal1 to  width 1.0 to 5.0 um       5 x 5, then 5 x 1    0.42 um to any drawn   database (DEF
Metal5     (MFil.a1, a2); space      along the layer's    metal, pin or          FILLS), first by
           0.42 (MFil.b); 0.42 to    direction, 1 x 5,    obstruction; 1.0 um    the router's fill
           metal (MFil.c); 1.0 to    2 x 1, 1 x 1 um;     to the die edge;       command, then a
           TRANS (MFil.d)            0.42 um apart        section 21.4           top-up (21.5)
TopMetal1  width 5.0 to 10.0 um      10 x 10, 5 x 10,     3.0 um to the straps   database, the
           (TM1Fil.a, a1); space     5 x 5 um; 3.0 um     and the die edge       router's fill
           3.0 (TM1Fil.b), 3.0 to    apart                                       command
           TopMetal1 (c), 4.9 to
           TRANS (d)
Activ      width 1.0 to 5.0 um       3 x 3 um squares     1.1 um to every        GDS only (top
           (AFil.a1, a); space 0.42  on a 4.4 um          instance outline and   cell), own script
           (b), 0.42 to Activ (c1),  checkerboard         1.1 um to drawn        (21.5)
           1.1 to Cont and GatPoly                        Activ, GatPoly, Cont,
           (c), 1.0 to NWell (d),                         NWell, implants,
           1.0 to TRANS (e), 1.5                          PWell:block and
           to PWell:block (i)                             TRANS of the streamed
                                                          layout, SRAMs
                                                          included; 1.0 um to
                                                          the die edge
GatPoly    width 0.7 to 5.0 um       2 x 2 um squares     as Activ; never over   GDS only, own
           (GFil.b, a); space 0.8    on the other cells   Activ fill, so that    script
           (c); 1.1 to Activ,        of the checkerboard  no fill forms a gate
           GatPoly, Cont, pSD,                            (GFil.j does not
           nSD:block, SalBlock (d);                       arise)
           1.1 to NWell (e), TRANS
           (f)
=========  ========================  ===================  =====================  ==================

The kit's own fill scripts are not used: the router's fill command and the
project's script take their figures from this table. The router's fill
command skips GatPoly and the technology LEF has no Activ layer,
so the front-end fill is drawn into the GDS by the project's script, where
sign-off allows extra shapes in the top cell but no device layer over a
cell.

21.4 What stays clear
---------------------

- SRAMs: no fill on Metal1 to Metal5 over an SRAM or within 1.0 um of its
  outline. Their layouts have no Metal5, and Metal5 fill 1.2 um above their
  Metal4 wiring would load nets inside the memory that its Liberty does not
  see. TopMetal1 fill may cross them as the straps do (3.0 um of
  dielectric and more above Metal5, and the SRAMs draw nothing above
  Metal4). No front-end fill within 1.1 um of an SRAM.
- Pins: no fill on a signal pin's layer within 2.0 um of the pin, which
  covers the abstract's notch (the pin widened by 0.6 um along its edge) and
  a chip wire's 0.42 um clearance beyond it; the abstract's obstructions on
  the other layers keep chip wires and vias off the pin's surroundings.
- Die edge: fill keeps 1.0 um (metals and front end) and 3.0 um
  (TopMetal1) from the die edge, so that the chip's fill may come up to
  the macro's outline and still keep the filler spacing (0.42, 0.8 and
  3.0 um) across it.
- Clock and port nets: on Metal3 to Metal5 and TopMetal1, fill keeps
  1.0 um from the wires of every clock net and of every net on a signal pin,
  and on the layers next to a clock trunk's it keeps 1.0 um from the trunk
  (plan F4 of section 21.6). Metal2 keeps the common 0.42 um from other
  nets' wires, because the wider clearance took it under its 35% minimum.
- No cell is added or moved for density: front-end fill goes only where no
  cell is, namely the ring of 14.88 and 15.12 um between the die edge and
  the rows, the SRAM halos (10 um beside, 5 um above and below each SRAM)
  and the SRAM channels where they hold no rows.

21.5 Fill stage
---------------

``make filled-gds`` and the ``filled-*`` targets build the level in
``build/compact_fill`` from release 1.8's routed database:

1. ``flow/fill.tcl`` (the router): reads the 1.8 database, runs the
   router's fill command on Metal1 to Metal5 and TopMetal1 with a rules
   file that it writes from the settings (``flow/compact_fill.tcl``), and
   removes each fill shape within a keep-out of section 21.4, finding SRAM
   instances, pins, the clock and port nets and the clock trunks by query. It writes the
   keep-outs for the next step.
2. ``scripts/fill_topup.py`` (KLayout): streams that database with the
   cells' layouts, measures each layer, and where a metal stays under its
   aim (38% over the die, 28% in each window) draws more fill of the same
   sizes into the space that the command left, with the same clearances and
   keep-outs. It draws the front-end fill of section 21.3
   into a GDS of its own.
3. ``flow/fill_import.tcl`` (the router): adds the top-up shapes to the
   database as fill, and writes the final database, DEF and netlist.
4. The GDS is streamed from the final DEF, fill included, with the
   front-end fill merged into the top cell.

With the fill's area set to the die, the router's fill command reaches
Metal2 35.10% and Metal3 36.81% at 0.42 um (plan F1), and places its shapes
on a grid that leaves narrow gaps empty. Metal2 cannot go much further: of
the 106,176 um2 left free at 0.42 um from all metal, 16,467 um2 take a
shape 1.0 um wide, and the top-up raises it to 35.53%.

21.6 Effect on timing and power
-------------------------------

The extraction that the project's reports use (the router's
``extract_parasitics`` on the final DEF with the kit's rules) sees fill
held in the database: the filled DEF gives every net the same resistors and
couplings and more capacitance to ground. Fill has no net, so its coupling
is taken as capacitance to ground. That is an upper bound on each net,
since floating fill couples two wires in series and adds less. Sign-off's
own extraction does not see the fill: on the filled level its typical
parasitics give each of the 26,648 nets the capacitance that they give on
release 1.8 (219.108 pF in all, against 227.462 pF without and 237.413 pF
with fill in the project's extraction), and its power and slack equal
release 1.8's to the last digit, although its layout holds the fill. The
project's timing and power with fill therefore stand as own checks beside
sign-off.

Two more bounds cover the mix that the grounded fill hides. Hold is worst
with the clock nets at their filled capacitance and every other net bare,
and setup with the reverse, so each is timed with a parasitics file that
takes the clock nets from one extraction and the rest from the other
(``make filled-hold-bound``, ``filled-setup-bound``). The fill margin is
taken again on top of the fill, at 1.1 and 1.2 times the filled
parasitics, with release 1.8's aims (at least 0 and -0.192 ns).

Four fill plans were laid out and timed, each with the own timing and
power of its routed layout (run 043). F1 keeps every shape 0.42 um from all
metal. The clock and port nets gained most, so F2 and F3 keep fill 1.0 um
from their wires, F2 on every layer and F3 on Metal3 and above. The clock
tree still gained 9% and its skew and port spread missed their aims
(section 21.9), because most of its capacitance to fill lies above and
below its trunks: 469 nets that drive buffers alone, with 25.0 mm of wire
on Metal4 and 28.7 mm on Metal5. F4 is F3 with fill on the layers next to
a trunk's kept 1.0 um from it as well. The following table compares the
plans with release 1.8 (setup, loop, skew and port spread at the slow
corner, hold at the fast, own power estimate without the access power,
skew and spread by ``make clock-spread``).

==========================  ========  ========  ========  ========  ========
Figure                      1.8       F1        F2        F3        F4
==========================  ========  ========  ========  ========  ========
Capacitance added, all      --        6.85%     5.83%     5.96%     4.37%
Clock nets                  --        12.78%    8.67%     9.07%     3.47%
Nets on a signal pin        --        37.54%    24.76%    30.22%    29.38%
Setup, ns                   +0.213    +0.195    +0.198    +0.197    +0.210
Hold, ns                    +0.067    +0.061    +0.064    +0.064    +0.064
Bypass loop, ns             +0.532    +0.376    +0.423    +0.420    +0.476
Fill margin at 1.1, ns      +0.188    +0.093    +0.136    +0.135    +0.168
Fill margin at 1.2, ns      +0.020    -0.188    -0.131    -0.136    -0.071
Skew, ns                    0.246     0.280     0.271     0.271     0.262
Port spread, ns             0.135     0.174     0.164     0.164     0.155
Own power, mW               22.118    22.462    22.391    22.396    22.282
Metal2 over the die         17.50%    35.53%    33.86%    35.57%    35.45%
Lowest other metal          8.73%     37.12%    33.86%    37.12%    36.61%
==========================  ========  ========  ========  ========  ========

F1 meets the slack and margin aims, with 4 ps to spare at 1.2 times. F2
takes Metal2 under its minimum. F3 keeps Metal2 and most of F2's gain, but
its skew and spread miss their aims. F4 meets every aim, with skew 0.016 ns
and spread 0.020 ns above release 1.8, and keeps every metal above 35%, so
F4 is taken. No cell or wire is changed.

Power: switching power grows with the capacitance, most on the clock nets,
which toggle every cycle. F4 adds 0.16 mW to the own estimate of release
1.8, against the 0.934 mW left under 24.0 mW with the access power counted.

21.7 Abstract and timing models
-------------------------------

- The abstract obstructs Metal1 to Metal5 over the whole die less the pin
  notches, as in release 1.8, and now TopMetal1 too, over the whole die
  less the supply pins' own shapes, so that the chip routes nothing over the
  fill and reaches every strap from TopMetal2.
- The timing models are characterised from the parasitics with fill, so
  they carry it; the arcs that differ from release 1.8 by more than 0.05 ns
  are listed in the integration notes (``make filled-compare-arcs`` against
  ``views/1.8``).

21.8 Density expected and what stays open
-----------------------------------------

The top-up aims at 38% over the die and 28% in every window, which each
metal but Metal2 reaches. Metal2 is held to its rule of 35%, the most that
the clearances allow (section 21.5). No layer may exceed 55% over the die
or 70% in a window, TopMetal1 is aimed at 40 to 60%, and Activ and GatPoly
stay above their baseline. TopMetal2 stays at 0%. ``TM2.c`` therefore fails
by the specification, which leaves TopMetal2 to the chip, and it stands in
``signoff/pending`` with that reason. It is not a fault of the sign-off
command. The chip's fill of TopMetal2 over the macro brings that layer up.

21.9 Verification and acceptance
--------------------------------

- Frozen: sign-off's ``frozen`` check against release 1.8's final DEF for
  the netlist, placement, pins and outline, and the project's comparison of
  every line of the final DEF outside its FILLS section with release 1.8's,
  whose self-test moves one routed wire by one grid step and must fail.
- Sign-off with every check that release 1.8 passed and the density rules;
  the main and extra DRC rules on the fill; LVS with the fill floating.
- Own checks: those of release 1.8 on the filled layout (timing and hold
  reports, loop report, static drop, power estimate and its self-test, idle
  power, SRAM count, reset report, equivalence, four-state, scan shift,
  view check, arcs against views/1.8), the fill margin on top of the fill,
  the hold and setup bounds of section 21.6, and the capacitance added by
  class of net. The floorplan checks and their self-tests are release
  1.8's, which the frozen checks hold unchanged, and run with that level.
- Aims with fill: skew and port-register spread at most 0.02 ns above
  release 1.8's at the slow corner (0.245 and 0.138 ns in sign-off, 0.246
  and 0.135 ns by ``make clock-spread``, which measures both levels with
  their own parasitics, since sign-off's extraction leaves the fill out),
  sign-off's own
  clock limits, every arc of the timing models inside its port budget, and
  each arc that moves by more than 0.05 ns against release 1.8 listed for
  the chip.
- Figures for the chip in the run record: each density rule before and
  after (global and worst window), fill shapes and area per layer, GDS size,
  the run time of the DRC and density rules, capacitance added by class,
  setup and hold at both corners, loop slack, skew and port spread, power
  with the fill with and without the access power, and the arcs that
  differ.

22 Clocked compute reset (release 2.0)
======================================

22.1 Fault and aim
------------------

In releases 1.0 to 1.9 the compute reset tree is driven by the synchronizer
whose flops ``rst_n`` clears at once, so every compute register clears when
the pin falls. The scratchpad pointer, which drives A_ADDR and A_BM, and the
registers behind A_MEN, A_WEN and A_DIN therefore clear between ``clk``
edges, each at its own time. A reset that falls within about 1 ns of the
edge that ends a scratchpad write breaks the SRAM's setup and hold arcs
(address held until about 0.85 ns after A_CLK at the slow corner, enables
needed 0.31 to 0.85 ns before it), and the SRAM can write a row that the
program never addressed, or the other half of the row. SRAM contents are not
reset, so a table that a program keeps across the reset is then silently
wrong. The stream SRAMs see the same changes.

``alc_cluster_eco2`` is release 1.9 with the clocked compute reset of
section 10.2. The reset tree is driven by a synchronizer that samples
``rst_n`` as data, so the clear of every compute register but the three port
flops starts at a ``clk`` edge and reaches the registers on paths timed by
recovery and removal. The ports still close at once. The timer follows the
clear through the registers to the SRAM inputs only with its clear-to-output
arcs enabled, which sign-off and the flow leave off. ``make eco2-clear-paths``
(``scripts/clear_paths.tcl``) enables them: every SRAM input holds past the
launching edge (+0.842 ns at the fast corner), but the scratchpad enables
settle up to 1.114 ns after the next edge at the slow corner, because the
clear of the ALU control registers reaches them through the datapath. In
release 2.0 a scratchpad can therefore still take an access at that edge
with its address and data in transit, and release 2.1 (section 23) gates
the enables with the reset. The RTL and
testbench of release 1.9 get the patches of ``eco/reset`` in a copy made by
``make``, and the level is signed off with the limits of release 1.9
(``signoff/alc_cluster_eco2.toml``). Releases 1.0 to 1.9 build as they are.

22.2 RTL
--------

The changes are listed in the following table.

=====================  ======================================================
Module                 Change
=====================  ======================================================
``alc_reset``          a second ``alc_sync`` samples ``rst_n`` as data and
                       gives the clocked form, with the test bypass; the
                       port window takes the clocked form
``alc_cluster``        every unit takes the clocked form, the port flops the
                       form asserted at once
``alc_issue``          ``vliw_stall`` takes the form asserted at once, which
                       also gates the valid bit of the port register
``alc_inbound``,       a port copy of ``sin_ready`` and of ``sout_valid``
``alc_outbound``       takes the form asserted at once, and the internal
                       flop, which enables the fill and the output register,
                       the clocked form
=====================  ======================================================

Registers keep their asynchronous clear, so the cells are those of release
1.9 with four flops more: 20,161 cells and 5,378 registers in synthesis
against 20,162 and 5,374. Only the valid bit of the port register sees the
form asserted at once as data. It is one flop, so a reset that falls near an
edge makes it take the word or not, and never part of a word.

The path from ``rst_n`` to the new synchronizer's first stage is timed by the
existing ``set_max_delay`` of one ``clk`` period, and the edge counts of
section 10.2 hold while that wire stays well inside it. The flow's
constraint check takes an endpoint that only such a path reaches as timed.
The planned reset tree (section 16.4) is rooted, by query, at the net that
reaches the most reset pins, which is now the clocked form's.

22.3 What stays open
--------------------

- The ring reset is that of release 1.9. The ring's settings register clears
  at once and the settings in use take it as data, so the chip must not
  assert ``rst_ring_n`` in the ``clk_ring`` cycle after an edge with
  ``ring_update`` high. Release 2.1 mends it (section 23).
- The scratchpad enables miss setup at the edge after the clocked form is
  asserted (section 22.1).
- With ``test_mode`` = 1 the clocked synchronizer is bypassed with the
  others, so the edge counts of test mode hold, and ``rst_n`` clears the
  registers at once. The scratchpad enables then settle 6.09 ns after the
  pin at the slow corner, so ``rst_n`` must fall at most 0.16 ns after a
  rising edge of a 6.25 ns clock, or at least 6.1 ns before the next edge of
  a slower test clock, and ``rst_ring_n`` from 0.25 ns after a rising
  ``clk`` edge to 1.82 ns before the next (run 047). No test checks these at
  zero delay.

22.4 Layout
-----------

The patched netlist is laid out again with the settings of release 1.8
(``flow/eco2.tcl`` sources ``flow/compact.tcl``) in its outline, grid and
pins at 70% starting utilization, and filled with the plan of release 1.9
(section 21), each stage in a build folder of its own (``build/eco2``,
``build/eco2_fill``). The fill stage is written once as a make macro for
both levels, and release 1.9 rebuilds through it to the same eleven views,
byte for byte. The level replaces release 1.9 in the chip, so sign-off's
``frozen`` check holds its ports, pin shapes, pin order and outline to
release 1.9's final DEF.

22.5 Verification and acceptance
--------------------------------

- Testbench: the run ``spad_reset`` fills both scratchpad banks, asserts
  ``rst_n`` at nine offsets within the period (and two with ``test_mode`` =
  1) during writes, reads and pointer loads of both banks, and reads back
  every halfword. The project's own runs add a checker bound to every SRAM
  macro, which fails a run in which an SRAM input changes in func mode other
  than at a rising A_CLK edge. It stays out of sign-off's bench, which must
  not reach inside the design. The new run must fail on the RTL of release
  1.9 with a pin error, and every run must pass on the patched RTL with the
  checker (``make eco2-bench``).
- Sign-off with the limits of release 1.9, every check that release 1.9
  passed, and ``TM2.c`` open for the same reason (section 21.8).
- Own checks of release 1.9 on the filled layout, and the floorplan checks
  and their self-tests on the unfilled one.
- Figures for the chip in the run record: setup, hold and loop slack at
  both corners, recovery and removal, skew and port spread, power, density,
  and the arcs that differ from release 1.9.

23 Two-form ring reset (release 2.1)
====================================

23.1 Fault and aim
------------------

In releases 1.0 to 2.0 the ring reset clears the ring's settings register
and the update toggle at once, and the compute side's toggle synchronizer and
its follower with them. A ring reset that falls near the ``clk`` edge of a
capture changes both the data and the enable of that load between edges, so
the settings in use can take a mix of old, new and default bits, or a runt
clock, and keep it until the ring reset ends. A mixed bound sends scratchpad
writes outside the program's region, and a mixed threshold or frame length
passes a stream bank at a place nobody wrote. The clear requests of the same
load can clear some flags and not others.

Release 2.0 also leaves the clocked compute reset's path to the scratchpad
enables untimed and long (section 22.1).

``alc_cluster_eco3`` is release 2.0 with the two ring reset forms of section
10.2 and the SRAM enables gated by the clocked compute reset. The RTL and
testbench of release 2.0 get the patches of ``eco/ring`` in a copy made by
``make``, and the level is signed off with the limits of release 1.9
(``signoff/alc_cluster_eco3.toml``).

23.2 RTL
--------

The changes are listed in the following table.

=====================  ======================================================
Module                 Change
=====================  ======================================================
``alc_reset``          a late synchronizer, held clear outside a ring reset,
                       counts two ``clk_ring`` edges of the form asserted at
                       once and gives the clocked form; the ``clk``
                       synchronizer of the ring reset samples ``rst_ring_n``
                       as data; a load of the settings in use takes the
                       defaults after a ring reset and while the compute
                       side sees the ring in reset
``alc_ring``           the shift register, the settings register and the
                       toggle take the clocked form; a copy of shift register
                       bit 0 takes the form asserted at once and drives
                       ``ring_out``
``alc_settings``       the toggle synchronizer and its follower have no
                       reset; a toggle change captures only while the ring is
                       out of reset; the load takes the defaults when told
                       to, with no flag clear
``alc_sram_256x32``    ``A_MEN`` is gated by the clocked compute reset
=====================  ======================================================

The toggle follower is left without a reset because a cleared follower
captures a toggle that stands at 1 once more after a compute reset, where a
ring update can collide with that capture after the port window has opened.
The settings in use after a ring reset are loaded as constants because the
ring's settings register clears only at the second ``clk_ring`` edge of the
ring reset, which can come after that load when the reset is short.

23.3 Timing of the clears
-------------------------

The clocked compute reset gates every SRAM enable on a plain path from the
clocked synchronizer, which sign-off times (+1.947 ns at the slow corner,
+0.833 ns hold at the fast, run 047). Through the clear-to-output arcs of the
registers the clear still reaches the scratchpad enables up to 1.367 ns
after the next edge, where the gate masks it, and the address, data and mask
inputs after that edge too, where the scratchpad is disabled. Those inputs
are therefore timed against the edge after it (+5.069 ns), every input with
a hold check at the launching edge (+0.910 ns at the fast corner). The testbench asserts that every
SRAM has ``A_MEN`` = 0 at every rising edge from the third after ``rst_n``
falls to the seventh after it rises (func), and while ``rst_n`` is low in
test mode, in every run (the SRAM checker, ``ERROR sram enable``). The
stream banks are emptied by the compute reset, so their SRAMs are reported
and not judged. ``make eco3-clear-paths`` reports these paths at both
corners, the test-mode windows of section 10.2 and the lead that
``rst_ring_n`` needs before a ``clk_ring`` edge.

``constraints/alc_cluster_eco3.sdc`` bounds the wire from ``rst_ring_n`` to
the ``clk`` synchronizer to one ``clk`` period, so the compute side ignores
the toggle at least one ``clk`` period before the ring's registers clear
(four ``clk`` periods are shorter than one ``clk_ring`` period).

23.4 Layout
-----------

The patched netlist is laid out again with the settings of release 1.8
(``flow/eco3.tcl`` sources ``flow/compact.tcl``) in its outline, grid and
pins, with a clock-tree skew limit of 0.18 ns, which keeps the tree at nine
levels (run 047), and filled with the plan of release 1.9, each stage in a build folder
of its own (``build/eco3``, ``build/eco3_fill``). Setup repair after the
clock tree takes the port buffer of ``rst_n`` off its paths through the test
bypass to the SRAM enables, so this level checks the input ports again after
the repairs of the tree and global route stages (``port_buffers_late``,
0 for every other level). The frozen check holds ports, pin shapes, pin order
and outline to release 1.9's final DEF, and the arcs are compared with
release 2.0's models.

23.5 Verification and acceptance
--------------------------------

- Testbench: the run ``ring_capture`` shifts new settings with flag clear
  requests, updates, and asserts ``rst_ring_n`` at 25 offsets from 2.9
  ``clk`` periods before the capture edge to 1.9 after it, for both toggle
  values. A checker bound to ``alc_settings`` fails a run in which the load
  enable changes other than at a ``clk`` edge, or its data or the flag
  clears change inside a cycle that ends in an update capture, and checks the
  settings in use against the old and new settings through the reset and the
  defaults from the third edge after the rise. The run checks through the
  ports which settings were in use (inbound bank threshold), ``ring_out``,
  the defaults read back and the flags. It must fail on the RTL of release
  2.0 and every run must pass on the patched RTL with both checkers
  (``make eco3-bench``).
- Sign-off with the limits of release 1.9, every check that release 2.0
  passed, and ``TM2.c`` open for the same reason (section 21.8).
- Own checks of release 2.0 on the filled layout, the clear paths of section
  23.3, and the floorplan checks on the unfilled one.

23.6 What stays open
--------------------

- The collision of a ring update with the capture after a compute reset,
  with a ring reset around it (section 10.2), is a rule for the chip.
- The minimum ring reset, the power-up order and the test-mode windows of
  section 10.2 are rules for the chip, and no zero-delay run checks them.
- The testbench never makes an SRAM access in the cycles that the enable
  gate covers, so removing the gate passes every run; the gate rests on its
  timed path and the assertion on the RTL's cleared registers.

24 Ring reset settled before capture (release 2.2)
==================================================

24.1 Fault and aim
------------------

In release 2.1 the compute side sees the ring reset only through its
synchronizer of ``rst_ring_n``, while the ring's registers clear at the
second ``clk_ring`` edge after the fall. For a short ring reset that edge
comes after the rise, so a compute reset whose capture falls between the
third ``clk`` edge after the rise and that edge loads the old settings from
the ring's settings register, or a mix of old and default bits when the
clear comes inside the capturing cycle. With the toggle at 0 the clear makes
no toggle change, and the old settings stay in use while the ring's register
reads back the defaults.

``alc_cluster_eco4`` is release 2.1 with the second ``clk`` synchronizer of
section 10.2. The RTL and testbench of release 2.1 get the patches of
``eco/settle`` in a copy made by ``make``, and the level is signed off with
the limits of release 1.9 (``signoff/alc_cluster_eco4.toml``). Every count
seen at the ports stays that of release 2.1, and the shortest resets take
the margins of section 10.2.

24.2 RTL
--------

The changes are listed in the following table.

=====================  ======================================================
Module                 Change
=====================  ======================================================
``alc_reset``          a second ``clk`` synchronizer samples the ring's form
                       asserted at once; the compute side sees the ring in
                       reset while either synchronizer shows it, and the
                       defaults load after a ring reset is still timed from
                       the synchronizer of ``rst_ring_n``
``alc_settings``       comments only
=====================  ======================================================

The form asserted at once ends at the second ``clk_ring`` edge after the
rise, and the late synchronizer has by then counted the two edges that
assert the clocked form, because it started counting at the fall. A ring
reset that spans one ``clk_ring`` edge with the margins of section 10.2
therefore asserts the clocked form at the edge before the form asserted at
once ends, and the compute side starts following the toggle again two
``clk`` edges after that end. The toggle's clear at the clocked form's edge
is seen on ``clk`` at most three edges after it, inside that span, so the
follower takes it without a capture.

24.3 Timing
-----------

The new synchronizer's input is a ``clk_ring`` register, so its path is
held to one ``clk`` period by the crossing bound of the constraints, as the
toggle's is. Sign-off's ``crossings`` check lists it as a synchronizer
(``signoff/alc_cluster_eco4.toml``). The constraints and flow settings are
those of release 2.1. ``make eco4-clear-paths`` reports the clear paths of
section 23.3, the test-mode windows, and how far ``rst_ring_n`` must lead and
trail the ``clk_ring`` edge that a short ring reset spans (recovery at the
late synchronizer, removal at the ring synchronizer).

24.4 Layout
-----------

The patched netlist is laid out again with the settings and constraints of
release 2.1 (``flow/eco3.tcl``, ``constraints/alc_cluster_eco3.sdc``) and
filled with the plan of release 1.9, each stage in a build folder of its own
(``build/eco4``, ``build/eco4_fill``). The frozen check holds ports, pin
shapes, pin order and outline to release 1.9's final DEF, and the arcs are
compared with release 2.1's models.

24.5 Verification and acceptance
--------------------------------

- Testbench: the run ``ring_capture`` gains six cases, because sign-off
  takes twelve runs at most. They put known settings in use with the toggle
  at 0 and at 1 and give the shortest ring reset of section 10.2 in three
  timings: inside a compute reset whose capture comes before the ring's
  clear, inside one whose capture is in the ``clk`` cycle that holds the
  clear, and followed by a compute reset on its own whose capture comes
  before the clear. After the ports open each case checks through the ports
  that the defaults are in use (512 inbound beats before ``sin_ready``
  falls) and that a ring capture reads them back, and the settings checker
  checks the defaults from the load edge on. The run must fail on the RTL of
  release 2.1 in those cases, and every run must pass on the patched RTL
  with both checkers (``make eco4-bench``).
- Sign-off with the limits of release 1.9, every check that release 2.1
  passed, and ``TM2.c`` open for the same reason (section 21.8).
- Own checks of release 2.1 on the filled layout, the clear paths of section
  24.3, and the floorplan checks on the unfilled one.

24.6 What stays open
--------------------

- The items of section 23.6.
- At zero delay a capture in the ``clk`` cycle of the clear samples the
  ring's register after the clear, so those cases of ``ring_capture`` also
  pass on release 2.1. The settings checker skips the cycles that end in
  a load after a reset, so no run shows a mix taken at that edge.
- The margins of the shortest resets and the late edge counts of section
  10.2 are rules for the chip, and no zero-delay run checks them.
