Run 006: first placement of the full design
===========================================

1 Run
-----

Run 006 took the RTL of commit 4888028 at ``RF_DEPTH`` = 16 from synthesis
through detailed placement (``make place``), with the constraints of mode
func at the slow and fast corners, ideal clocks and wires estimated from the
placement. Every flop is a scan flop, the clock gates are in place, and the
chains are not stitched yet.

2 Outline
---------

The outline follows from the synthesized area, as listed in the following
table.

========================  ======================
Figure                    Value
========================  ======================
Standard cells            346,126 um2
SRAMs                     296,931 um2
Core                      1222.08 x 941.22 um
Core area                 1,150,246 um2
Utilization at floorplan  55.9%
Die                       1251.84 x 971.46 um
Utilization after place   64.8%
========================  ======================

The SRAM pairs have channels of 51.32 um. The scan swap added 14.5 um2 a flop
(4,734 flops), and buffering and sizing in placement and repair brought the
placed cells to 19,911 (16,367 without buffers and ties) and 443,198 um2.

3 Timing
--------

The slack of each stage at the slow corner, and hold at the fast corner, is
listed in the following table (ns).

================  ==========  =========  ===========
Stage             Setup WNS   Setup TNS  Hold WNS
================  ==========  =========  ===========
global placement  0.625       0           -0.222
repair            1.045       0           -0.222
placed            0.934       0           -0.220
================  ==========  =========  ===========

The target of this phase, a func WNS of -0.375 ns or better at the slow
corner, is met with 1.3 ns to spare. The bypass loop report gives the
following worst setup slacks (ns).

=================================  =====  =====
Endpoint registers                 Slow   Fast
=================================  =====  =====
``u_datapath.u_alu0.operand_a_q``  1.197  4.774
``u_datapath.u_alu1.operand_a_q``  1.302  4.801
``u_datapath.u_mul0.operand_b_q``  0.934  4.664
``u_datapath.u_mul1.operand_b_q``  0.951  4.666
``u_datapath.u_div.operand_a_q``   1.280  4.810
worst of all ten                   0.934  4.664
=================================  =====  =====

The worst path of the design is a loop path. It starts at
``u_datapath.u_alu0.operand_b_q[0]`` and ends at
``u_datapath.u_mul0.operand_b_q[7]`` through 27 cells: the ALU's adder, whose
carry runs through twelve AO21 cells (2.5 ns), the result select, the bypass
compare and the read mux of ``u_rf_mul0_b``. Data arrives at 5.907 ns against
6.841 ns required. Synthesis built the adder as a chain because its estimate
met the clock, so there is no long path in the RTL to report. Every hold miss
(107 endpoints at the slow corner, 115 at the fast) is an address or data pin
of an SRAM, as planned, and waits for the clock tree's early SRAM clocks and
delay cells.

4 Checks
--------

``make check-floorplan`` passed on the placed DEF: utilization at the
floorplan, aspect, macros inside the core and apart, pins facing their
channel, no cell in the halos, every signal pin on its side and on Metal2 to
Metal4, no wire above Metal5 but the TopMetal1 supply, and every flop a scan
flop. Equivalence with the RTL passed for the synthesized, the globally
placed and the placed netlists, with ``scan_en`` held at 0.

The early sign-off run on the global placement passed lock, sdc, constrained
and exceptions (SIGNOFF PARTIAL) once its configuration held these port
entries, which the locked limits leave open:

.. code-block:: toml

   [[timing.port]]
   name = "*"
   modes = ["func"]
   driver = "sg13g2_buf_4"
   load_ff = 20

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [0.0, 3.0]
   output_ns = [0.0, 3.0]
   driver = "sg13g2_buf_4"
   load_ff = 20

5 Not checked
-------------

No clock tree, routing or extraction was run, so the slacks rest on ideal
clocks and estimated wires, and hold at the SRAM inputs is not repaired. Scan
chains are not stitched, so the shift mode was not timed beyond the early
run's checks.
