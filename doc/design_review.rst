==========================================
Thistledown-ALC cluster: design review
==========================================

1 Scope
=======

The architecture plan was reviewed before any design work by reviewers who had
no part in it and worked only from the requirements and the plan. Each finding
below is a concrete case that broke the plan, with its severity, the fix now in
``doc/plan.rst`` and ``doc/interface.rst``, and the testbench run or report
that covers it. A second reading of the plan raised four further cases
(section 3). No finding relaxes a requirement.

2 Findings on the plan
======================

The findings of the first review are listed in the following table.

=====  ============================================  ========  ==============================================  ==========================================
ID     Failing case                                  Severity  Fix or reason for none                          Covered by
=====  ============================================  ========  ==============================================  ==========================================
DR-1   Scratchpad reads in words 10 to 12, word 11   high      Data registers and bank selects load only in    ``test=flow`` (case backtoback, freezes
       writes ``OUT`` with no outbound space, so      executed cycles, frozen cycles issue no         from output back-pressure and inbound
       cycle 12 freezes and the read of word 11       cluster-side SRAM access, and the held SRAM     starvation at every offset), compared
       lands in the data register early: word 12      output is taken in the next executed cycle      word by word with the model
       moves T[11] and T[11] is moved twice          (plan 6.1, 7)
DR-2   A registered ``sout_ready`` either sends a     medium    ``sout_ready`` drives the load enable of the    stream checker in every run, ``test=flow``
       beat twice or halves the rate                           output register, the one input without a port  back-pressure, ``test=workload`` at one
                                                               flop, with 4.3 ns before derate (interface 4)  beat a cycle; port budget in timing
DR-3   A sibling cluster's stall empties the queue;   medium    No valid word in the issue register is a        ``test=flow`` (case fir_short with a
       in the empty cycle the multiplier advances               freeze cause, and the pipeline advances only   one-cycle gap at each of the 16 positions
       and its result collides with an ALU write               in executed cycles (plan 7)                     of the FIR period), no conflict flag
DR-4   Threshold 64 with a 50-word frame never        medium    Thresholds coded as value less one (1 to 256),  ``test=frames`` (frames_100, frames_101,
       passes the bank; thresholds changed in                  latched per bank at fill start; frame lengths   thresholds_1, thresholds_256, midupdate,
       mid-stream drop or repeat words; 0 and 257               are settings, the last bank of a frame passes   threshold updates in a live stream)
       to 511 are unreachable                                  with the remainder, an odd last outbound
                                                               halfword is padded with zero (plan 6.2, 6.3)
DR-5   After two updates a compute reset alone runs   medium    Settings in use follow the ring's register,     ``test=reset`` (each reset alone after an
       on defaults while the ring reads back the               with captures after each domain's reset ends;   odd and an even number of updates),
       second settings, and a ring reset acts                  the update-to-use and clear-to-read-back        ``test=ring`` (clear then capture 1, 2 and
       differently after odd and even update counts            latencies are stated (plan 8.3, 10.2)           3 ring cycles later)
DR-6   At depth 12 a write to entry 13 is bypassed    medium    The bypass also requires an address below       ``test=collide`` (out-of-range write read
       to the next word although the file reads                ``RF_DEPTH`` and that the ALU wins the write    at k+1 and k+2, each priority pair); model
       zero; likewise a write that loses the port              port, both from registered fields (plan 5.2)    tests at depths 12 and 20
DR-7   A channel register driving A_ADDR misses the   medium    The SRAM clocks are planned early by an         hold at both corners after the clock tree
       SRAM's 0.97 ns (slow) and 0.40 ns (fast) hold           offset, and delay cells repair the rest (up     and at sign-off, with the SRAM pins
       by about 0.7 ns and 0.3 ns on 432 pins                  to about two per pin) within the cell budget   reported; cell count before and after the
                                                               (plan 11.3)                                     repair in ``runs/``
DR-8   SRAM read time stated as 5.1 ns                low       5.20 ns from Liberty, 5.46 ns derated, leaving  slow-corner setup of the SRAM data
                                                               about 1.1 ns for select and setup (plan 11.3)   register paths in timing sign-off
DR-9   Depth raised from 16 to 20 to approach the     not       The depth is the requirements' own sizing       trial synthesis at two depths in
       cell estimate adds 640 flops the FIR does      adopted   parameter, to be set from the measured count;  ``runs/``, the workload at the chosen depth
       not use                                                 every entry is addressable and serves kernels
                                                               other than the FIR (plan 11.1)
=====  ============================================  ========  ==============================================  ==========================================

3 Further cases
===============

A second reading of the plan raised the cases in the following table. Each
held for the plan as first written, and the specification settles each one.

=====  ============================================  ========  ==============================================  ==========================================
ID     Failing case                                  Severity  Fix                                             Covered by
=====  ============================================  ========  ==============================================  ==========================================
DR-10  The last pop of an inbound bank returns the    high      The bank returns only at the end of the         ``test=flow`` (backtoback and fir_short
       bank at once; a freeze in the next cycle lets           executed cycle that loads its last popped      with inbound hand-overs under
       the stream side write the SRAM before the               word into the stream word register (plan 6.2)   back-pressure)
       stream word register has taken the word
DR-11  Registered ring inputs add one hidden stage    medium    The ring inputs act directly on the ring        ``test=ring`` (chain alignment through an
       per cluster, so a chain of four clusters                registers at the sampling edge, and             upstream shift register in the testbench)
       holds settings displaced by one to three bits           ``ring_out`` is the last shift-register flop
                                                               (plan 8.2, interface 5)
DR-12  A frame length changed in mid-frame strands    medium    Each frame latches its length with its first    ``test=frames`` (midupdate), ``test=reset``
       words or splits the frame, and so does a ring           word (inbound) or halfword (outbound) and       (ring reset in mid-traffic)
       reset that loads the defaults                           keeps it until the frame ends (plan 6.2, 6.3)
DR-13  The capture after a compute reset samples a    medium    The ports stay closed until four cycles after   ``test=reset`` (update on the capture edge
       ring update in progress (threshold 7 to 8 read          that capture, so the toggle recaptures a        ends up in use); the glitch itself cannot
       as 15), and a bank latches the wrong threshold          colliding update before any bank latches a      appear in zero-delay simulation
                                                               threshold (plan 10.2)
=====  ============================================  ========  ==============================================  ==========================================
