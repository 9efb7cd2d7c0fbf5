Run 021: clock trees by plan
============================

1 Runs
------

The trees of runs 013 to 019 came from the tree builder's defaults: the
sg13g2_buf_1 family, clusters of 8 sinks within 60 um and a skew limit of
0.20 ns. The builder gave 1,899 buffers for the 5,191 sinks of ``clk``, most
of them sg13g2_buf_2 leaves driving three sinks, and branches of weak buffers
such as the two sg13g2_buf_1 ahead of ``u_inbound.address_q[14]``, which
sign-off found 0.282 ns late (``full3``). Sign-off measured 0.363 ns of skew
where the builder had reported 96 ps.

Run 021 tried the buffer set, the leaf span, the skew limit, the clock layers
and the non-default rule in 19 layouts (trials a to s), each built from the
frozen RTL through the GDS in a build folder of its own and judged by
``signoff run --only clocks,slack,power``. The chosen settings (trial o) are
derived in the specification's section 11.4 and landed in commit 3c2188d,
whose layout ``full5`` signed off.

2 Trials
--------

The trials are listed in the following table (buffers of ``clk`` at the tree,
skew and port skew at the slow corner, clock network power on the sustained
workload, slacks of the whole layout).

=====  ==========================================  =======  ======  ======  =======  ======  ======
Trial  Settings                                    Buffers  Skew    Port    Clock    Setup   Hold
                                                                    skew    mW       ns      ns
=====  ==========================================  =======  ======  ======  =======  ======  ======
a      buf_2 to buf_16, span 100, skew 0.10        1,183    0.173   0.088   5.640    0.905   0.041
b      buf_4 leaves, buf_8 trunk, span 100         1,520    0.194   0.091   5.638    0.786   0.065
c      a with non-default rules                    1,183    0.166   0.080   5.623    0.923   0.030
d      a with a leaf slew aim of 0.12 ns           1,336    0.332   0.095   4.993    0.686   0.043
e      a with span 150                             1,027    0.163   0.054   5.425    0.888   0.040
f      d with buf_1                                1,330    0.222   0.075   4.937    1.071   0.051
g      buf_2 to buf_8, span 150                    1,340    0.187   0.114   5.218    0.776   0.053
h      e with skew 0.05                            1,260    0.161   0.083   5.471    0.852   0.064
i      a with span 200                             1,132    0.137   0.073   5.632    0.868   0.064
j      g with span 200                             1,214    0.186   0.082   5.261    0.748   0.020
k      j with skew 0.05                            1,443    0.149   0.061   5.828    0.502   0.069
l      i with a port hold margin                   1,132    0.138   0.074   5.631    0.877   0.082
m      l with clock nets on Metal4 and Metal5      984      0.357   0.140   5.665    0.961   0.081
n      m with span 250                             949      0.157   0.080   5.253    1.099   0.071
o      n with non-default rules                    949      0.148   0.069   5.233    0.870   0.061
p      n with span 300                             948      0.183   0.083   5.265    0.930   0.078
=====  ==========================================  =======  ======  ======  =======  ======  ======

Trial q, trial n with the builder's own evening-out of the standing tree after
it was built, gave a layout identical to n. Two later trials moved roots
beside their pins after the tree was built: both roots (r) gave 0.175 ns of
skew, and the ``clk_ring`` root alone (s) 0.173 ns, although a root move
delays every sink of its tree alike. The repair and routing that follow moved
enough other wires to cost 25 ps of skew, so the roots stay where the builder
put them, and the ``clk_ring`` root stands about 600 um from its pin. A leaf slew aim above the
default saved up to 0.5 mW but doubled the skew (d, f). A tighter skew limit
bought skew with delay buffers and power (h, k). Routing the clock on Metal4
and Metal5 alone lowered the power of the wider spans, whose long leaf wires
then run on the layers of least resistance and capacitance, but at a span of
200 um one late branch near the SRAMs set 0.357 ns of skew (m). Only trial o
met every aim at once.

3 Before and after
------------------

The trees before (the layout of runs 015 to 019, sign-off ``full3``, power on
the sustained workload of commit 9baa152) and after (trial o, sign-off
``full5``) are compared in the following table.

==================================  =================  =================
Figure                              Before             After
==================================  =================  =================
Clock buffers, clk and clk_ring     1,899 and 69       949 and 47
Latency clk, mean, slow             1.455 ns           1.498 ns
Latency clk_ring, mean, slow        1.139 ns           0.989 ns
Skew clk, slow                      0.363 ns           0.148 ns
Port registers, furthest from the   0.282 ns           0.069 ns
mean, slow
Clock slew at a register, typ       73 ps              67 ps
Clock network power                 5.41 mW            5.23 mW
Setup slack, func, slow             0.748 ns           0.870 ns
Hold slack, fast                    0.063 ns           0.061 ns
SRAM input hold, fast, worst        0.126 ns           0.142 ns
==================================  =================  =================

The power is taken from the sustained workload (commit 9baa152): the window
runs from 3,832 to 20,345 ns of the workload run, of which the first 16
cycles (0.7%) are in reset, and the activity of 100% of the pins (91,732 in
``full5``) comes from it. The power is split by group in the following
table.

==============================  ==========  ==========
Group                           Before      After
==============================  ==========  ==========
Clock network (buffers, gates)  5.41 mW     5.23 mW
Registers                       12.96 mW    12.96 mW
Combinational logic             4.66 mW     4.66 mW
SRAMs                           0.13 mW     0.13 mW
Total                           23.16 mW    22.98 mW
==============================  ==========  ==========

The registers' own clock pins take most of their 12.96 mW, and no tree
changes that. On the old workload, which holds ``rst_n`` low for 16% of its
cycles with every clock gate open, ``full3`` had measured 6.65 mW for the
clock network and 23.18 mW in all.

4 Hold by class
---------------

The worst hold paths of the final layout at the fast corner by class
(``make hold-report``, func and shift mode, extracted parasitics) are listed
in the following table.

====================  ======  =========================================================
Class                 Slack   Worst path
====================  ======  =========================================================
Input ports           0.120   ``scan_in[3]`` to ``u_issue.port_word_q[2]`` (SCD)
SRAM inputs           0.142   ``u_inbound.pop_bank_q`` to ``u_ibuf0.u_macro/A_REN``
Register to register  0.070   ``u_datapath.u_mul0.operand_control_q[8]`` to ``m1_control_q[8]``
Scan shift            0.062   ``u_datapath.u_rf_div_b.g_entry[15].value_q[3]`` to
                              ``g_entry[5].value_q[13]`` (SCD)
Output ports          0.103   ``u_outbound.sout_valid_q`` to ``sout_valid``
====================  ======  =========================================================

Before the port margin the input ports were the nearest class to zero: sign-off
found 0.063 ns at ``sin_data[20]`` in ``full3`` and 0.040 ns at
``vliw_word[6]`` in trial e. Their registers take the port with no minimum
input delay, so the path is one input buffer and the hold time of the flop is
all it has to cover. The layout now gives these registers 0.08 ns of hold
margin, as it gives the SRAM inputs 0.10 ns, and repair adds delay on those
short paths (trial l against i: 0.064 to 0.082 ns). No class now lies within
0.05 ns of zero.

5 Not checked
-------------

The skew moved from 0.148 to 0.357 ns between neighbouring settings (m, o),
so a later netlist change can move it by as much, and the trees must be judged
again after one. Sign-off's skew is the spread of clock arrivals over every
register of ``clk``. Clock power was not measured with glitches.
