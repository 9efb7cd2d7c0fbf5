Runs 015 to 018: clock gates open in reset, and the hand-off views
===================================================================

1 Runs
------

Run 015 rebuilt the layout from commit a6bb13f, which opens every clock gate
while its domain is in reset, and ran ``make signoff`` on it (sign-off output
``build/signoff/alc_cluster``). The flow reran from synthesis because the RTL
had changed, and needed no change of its own. Run 016 ran the whole sign-off
again on the same layout with ``--record`` (``full3``). Run 017 built the hand-off views (``make views``), checked the timing models
against the layout (``make check-views``) and ran the PDK's extra DRC rules
once. Run 018 was the whole sign-off of the committed views.

2 Moved figures
---------------

Run 015 passed every check but the record, and every own check of
``make signoff`` passed. Two recorded figures had moved by more than 2%:

.. code-block:: text

   FAIL  record       19 of 21 items passed, 0 s
           fail excepted_endpoints: 11584, recorded as 11130 (within 0.02)
           fail power_mw: 23.179, recorded as 17.415 (within 0.348)

Both follow from the RTL change. The internal reset now drives the enables
of 227 clock gates through an OR. These paths start at ``rst_n``, whose
paths lie under a ``set_max_delay``, and the rise of 454 excepted endpoints
equals 227 gate enables in each of the two modes. The workload of the testbench holds
``rst_n`` low for 16% of its time, and every gated clock now runs during
that time. The enable duty of every gate rose by 0.163 in the activity of
sign-off, for example from 0.659 to 0.822 at ``u_datapath.u_alu0.u_gate``
and from 0 to 0.163 at the divider and scratchpad gates. Clock power rose
from 4.61 to 6.65 mW and register power from 9.39 to 13.23 mW. Run 016
recorded the new figures in ``runs/signoff.csv`` and passed (SIGNOFF PASS,
29 passed).

The main figures before and after the change are listed in the following
table.

==============================  ===============  ===============
Figure                          ``full2``        ``full3``
==============================  ===============  ===============
Synthesized cells               18,309           18,487
Placed cells, cell area         25,561, 536,395  25,403, 529,705
Setup WNS, func slow            0.702 ns         0.748 ns
Hold WNS, fast                  0.039 ns         0.063 ns
Power                           17.4 mW          23.2 mW
Clock latency clk, slow         1.480 ns         1.455 ns
Clock latency clk_ring, slow    1.336 ns         1.139 ns
Clock skew, port skew           153 ps, 52 ps    363 ps, 282 ps
Static drop, VDD                0.064%           0.068%
Router and DRC markers          0, 0             0, 0
==============================  ===============  ===============

Skew rose although the tree builder reported 96 ps at the registers of
``clk``. The port register furthest from the mean is
``u_inbound.address_q[14]``, clocked 0.282 ns late at the slow corner through
a branch of two sg13g2_buf_1 (``clkbuf_3_3_0_clk``, ``clkbuf_5_8_0_clk``).
It stays within the limit of 0.5 ns and was not looked into further.

3 Views
-------

``make views`` wrote the views of section 2 of ``doc/integration.rst`` into
``build/views/``. Each timing model took about 4 s in a session of its own.
The abstract keeps an obstruction over the whole die on Metal1 to Metal5 with
213 pin notches (287 rectangles) and none on TopMetal1. Its notches had first
been 0.6 um deep as well as wide, which uncovered the ``clk_ring`` wire below
``scan_in[4]`` on Metal3:

.. code-block:: text

   abstract_lef: the notch of scan_in[4] on Metal3 uncovers net clk_ring

The notches now end at the inner end of each pin. ``make check-views``
passed at every corner, with the models' setup and hold equal to the layout's
and their clock-to-output 2 to 7 ps low. The fast model failed against the
slow layout, as it must:

.. code-block:: text

   clock_to_output      sout_data[0]   clk         0.8467   1.9958  -1149.1  FAIL
   check_liberty: 8 of 8 arcs of build/views/alc_cluster_fast_1p32V_m40C.lib differ from the layout

The models count from the clock pin without a driver. Their mean arrival at
the slow corner is 1.402 ns for ``clk`` and 1.006 ns for ``clk_ring``,
against 1.455 and 1.139 ns in sign-off, which drives the clock ports with an
sg13g2_buf_4. Timed with that driver in the session of the model, the
arrival was 1.465 and 1.153 ns.

4 Extra DRC rules
-----------------

A temporary copy of the configuration with ``[decks] extra_rules = true`` ran
the drc check alone on the GDS of run 015 (``--only drc``, four jobs,
``build/signoff/drc_extra``). It ran 862 rules of the PDK's deck, against 590
without the extra rules in ``full3``, and found no marker in 796 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 796 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The configuration keeps ``extra_rules = false``, because the extra rules run
on one core each and took 796 s here.

5 Sign-off of the views
-----------------------

A last ``make signoff`` on commit 5a239fa (run 018, ``full4``) passed all 31
checks, the committed views equal to the rebuilt ones and the record
included, and every own check with ``check-views``. The views were rebuilt
in that run after a cleanup of three view scripts and came out the same,
byte for byte.

6 Not checked
-------------

The density rules were not run, and the SRAMs were not checked inside. No
chip route was tried against the abstract. The models were compared with the
layout on four ports only.
