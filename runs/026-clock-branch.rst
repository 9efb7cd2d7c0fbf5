Run 026: the late clock branch of trial m
=========================================

1 Run
-----

Trial m of run 021 is the released tree with a leaf span of 200 um and no
non-default rule, its clock nets on Metal4 and Metal5. Run 026 rebuilt it
from the 1.0 netlist with ``flow/trials/clock_m.tcl`` and judged and traced
it with the following commands:

.. code-block:: text

   make gds THREADS=4 FLOW_SETTINGS=flow/trials/clock_m.tcl
   signoff run signoff/alc_cluster.toml --only clocks -D build=build --out build/signoff/clocks_m -v
   make clock-trace THREADS=4 FLOW_SETTINGS=flow/trials/clock_m.tcl

The released settings and the fixed trial were built, judged and traced in
build folders of their own (``BUILD=`` on the make line, ``-D build=`` for
sign-off), and the fixed trial and trial m were also judged with
``--only clocks,slack``.

Sign-off measured 0.329 ns of skew and 0.140 ns of port skew for trial m
(run 021 had recorded 0.357 and 0.140 ns) and 0.148 and 0.069 ns for the
released tree, as recorded. ``make clock-trace`` (``scripts/clock_trace.tcl``)
lists the clock arrival of every ``clk`` register at the slow corner, groups
the latest ones and walks the clock path of the latest register from the
port, once with the tree stage's estimated parasitics (``4_1_cts``) and once
with the extracted ones of the final layout. Its arrivals come from the
flow's own slow SPEF and lie up to 23 ps above sign-off's, which extracts
afresh.

2 Late branch
-------------

The 46 latest registers all belong to ``u_outbound`` (``address_q``,
``last_index_q``, ``fill_threshold_q`` and six control bits). They sit under
seven leaves in the channel between ``u_obuf0`` and ``u_obuf1`` and arrive
at 1.652 to 1.662 ns, 0.24 ns after the mean of 1.415 ns. The 16 registers
of ``u_rf_alu0_a.g_entry[17]``, at 1.600 ns, hang on the same branch. The
clock path of ``u_outbound.fill_threshold_q[6]`` is listed in the following
table (slow corner, extracted parasitics). Load and routed length are those
of the whole net, the direct length runs from the driver to the next cell on
the path, slew and arrival are taken at that cell's input, and the cell
delay is that of the driver.

========================  =======  ==========  ======  ======  ======  =====  =====  =======
Driver                    Cell     Location    Load    Direct  Routed  Slew   Cell   Arrival
                                   (um)        (fF)    (um)    (um)    (ps)   (ps)   (ns)
========================  =======  ==========  ======  ======  ======  =====  =====  =======
``clkbuf_0_clk``          buf_16   85, 769     131.1   846     853     107    135    0.216
``clkbuf_1_0__f_clk``     buf_16   693, 539    310.2   349     1,695   166    196    0.455
``clkbuf_leaf_0_clk``     buf_16   1006, 569   183.0   296     1,314   102    201    0.676
``clkbuf_3_3__f_clk``     buf_2    1044, 311   74.4    14      645     245    292    0.974
``clkbuf_leaf_31_clk``    buf_8    1034, 312   73.0    154     559     89     222    1.214
``clkbuf_5_5__f_clk``     buf_4    1050, 176   77.8    191     376     145    242    1.463
``clkbuf_leaf_68_clk``    buf_4    869, 164    33.2    29      79      78     219    1.685
========================  =======  ==========  ======  ======  ======  =====  =====  =======

The tree builder balanced this branch with an sg13g2_buf_2 at level 3
(``clkbuf_3_3__f_clk``), above ``u_obuf1``, driving one sg13g2_buf_8 14 um
away. ``flow/clock_tree.tcl`` then hung the clock pin of ``u_obuf0`` on that
net, because its latency lay nearest the SRAM aim among the taps with a free
slot within 300 um, at 200 um from the pin. The pin lies on the top edge of
``u_obuf0``, in the channel, so the wire must cross ``u_obuf1`` upright.
The SRAM blocks Metal1 to Metal4 and Metal5 runs east and west only, so the
router took the wire east along Metal5 for 237 um to x = 1281.6 um, past the
end of ``u_obuf1``, down Metal4 for 178 um and back west on Metal5 for
216 um. That is 645 um of wire and 62.4 fF against 200 um direct. The
buf_2 then takes 292 ps instead of 151 ps and gives a slew of 245 ps, which
slows the next buf_8 from 141 to 222 ps. The SRAM clock pin itself sees a slew of 328 ps, and the worst
setup path of trial m (0.484 ns) ends at ``u_obuf0/A_DIN[5]``.

The late branch was already visible at the tree stage. With estimated
parasitics the SRAM wire loads the buf_2 with 48.9 fF (264 ps), the
``u_outbound`` registers lie 0.163 ns after the mean, and
``report_clock_skew`` at ``4_1_cts`` names ``u_outbound.fill_bank_q`` as the
latest source (1.736 ns). The builder's own figure, taken before the SRAMs
are hung, was 99.2 ps of skew. The detour round ``u_obuf1`` then added
another 0.09 ns after routing (0.250 ns after the mean).

3 Fix
-----

The SRAM clocks are hung only on taps whose driver is listed in the new
setting ``cts_sram_tap_cells``. Its default in ``flow/settings.tcl`` names
every buffer of the tree, so the released tree is unchanged, and the released
settings rebuilt to a final DEF identical to the working build (sha256
``94c1e417...5f110f75``), as did trial m (``f5c39e09...02ff954e``). Trial
``flow/trials/clock_m_fix.tcl`` sources trial m and allows sg13g2_buf_8 and
sg13g2_buf_16 alone. ``u_obuf0`` then hangs on ``clknet_leaf_40_clk``
(sg13g2_buf_16, 740 um routed, 98 ps at the pin) and ``u_obuf1`` on
``clknet_leaf_31_clk`` (sg13g2_buf_8, 582 um, 125 ps). The tree itself,
built before the SRAMs are hung, does not change.

4 Before and after
------------------

The figures of trial m, of trial m with the fix and of the released tree are
listed in the following table. Skew, latency and slacks are sign-off's, the
released slacks being those recorded in run 025. The offsets of the 40
``u_outbound`` address, index and threshold bits from the mean, the tap
driver and the SRAM clock slew come from ``make clock-trace`` at the slow
corner.

==================================  =========  =========  =========
Figure                              Trial m    Fixed      Released
==================================  =========  =========  =========
Clock buffers of ``clk``            984        984        949
Skew ``clk``                        0.329 ns   0.210 ns   0.148 ns
Port registers, furthest from the   0.140 ns   0.133 ns   0.069 ns
mean
Mean latency ``clk``                1.415 ns   1.413 ns   1.498 ns
``u_outbound`` bits, tree stage     +0.163 ns  +0.033 ns  -0.065 ns
``u_outbound`` bits, routed         +0.250 ns  +0.038 ns  -0.028 ns
``clkbuf_3_3__f_clk`` load, delay   74.4 fF,   9.8 fF,
                                    292 ps     151 ps
Clock slew at ``u_obuf0/A_CLK``     328 ps     98 ps      150 ps
Setup slack, func                   0.484 ns   1.107 ns   0.870 ns
Hold slack, fast                    0.079 ns   0.081 ns   0.061 ns
==================================  =========  =========  =========

The fixed trial sign-off lines read:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 45 s
   PASS  clocks       16 of 16 items passed, 106 s
   pass port_skew/func/slow_1p08V_125C/clk: 0.13266 ns (at most 0.5), u_inbound.fill_count_q[5]$_DFFE_PP0P_/CLK at 1.545, mean 1.413; 0 of 256 port registers over

5 Not checked
-------------

The fix leaves a second, smaller late branch, which trial m already had.
``u_inbound.fill_count_q`` sits in the channel between ``u_ibuf0`` and
``u_ibuf1`` and now sets the skew at 1.545 ns. Its clock comes from
``clkbuf_leaf_43_clk`` above ``u_ibuf1`` over a net routed round that SRAM
(933 um against 203 um direct) to an sg13g2_buf_2 in the channel that drives
48.6 fF in 235 ps. It lies 0.034 ns after the mean at the tree stage and
0.082 ns after it once routed, so the builder balanced it on wires that
routing lengthened. No fix was tried for it.

The released tree hangs ``u_ibuf0`` on an sg13g2_buf_2 tap
(``clknet_4_4__f_clk``, 8 sinks, 239 ps at the pin), which the released
settings keep. Only ``--only clocks`` and ``--only clocks,slack`` were run.
Clock power, the whole sign-off, the fix on the released settings and on
other trials, and other seeds were not checked.
