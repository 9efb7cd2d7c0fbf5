Run 043: fill plans of the compact macro
========================================

The filled level ``alc_cluster_compact_fill`` is release 1.8's routed
database with fill added by ``make filled-stage`` (plan section 21). Each
fill plan is a settings file built in a scratch folder (``make filled-stage
FILLED=build/trials/NAME FILLED_SETTINGS=flow/trials/NAME.tcl``) and judged
by the project's own reports on the filled layout: timing, hold and loop
reports, fill margin, own power estimate, density report, capacitance by
class of net (``make filled-capacitance``) and skew and port-register
spread (``make filled-clock-spread``). Release 1.8 is its working build
``build/compact`` (commit ba1272a). The closing layout is that of
``flow/compact_fill.tcl`` (plan F4) in ``build/compact_fill``.

1 The router's fill command
---------------------------

A first trial on release 1.8's database (1.0 um to drawn metal, shapes up
to 5 x 2 um) placed 147,525 shapes on Metal1 to Metal5 and TopMetal1 in
under a second. It skipped GatPoly and every cut layer, and the technology
LEF has no Activ. Obstructions created over the SRAMs on Metal5 before the
command were ignored: 14,731 Metal5 shapes still landed over the SRAMs.
The stage therefore removes the shapes in its keep-outs after the command,
and draws the front-end fill in KLayout.

With the fill area set to the die and 0.42 um clearances the command
reached Metal2 35.10% and Metal3 36.81%. It places its shapes on a grid, so
narrow gaps stay empty: after it, 106,176 um2 of Metal2 were free at
0.42 um from all metal, of which 16,467 um2 could take a shape 1.0 um wide.
The top-up adds what fits there.

2 Plans
-------

The four plans and release 1.8 are compared in the following table (setup,
loop, skew and port spread at the slow corner, hold at the fast, power by
the own estimate without the SRAM access power).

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

- F1 (``flow/trials/fill_f1.tcl``) keeps every shape 0.42 um from all
  metal. It met the slack and margin aims, with 4 ps to spare at 1.2 times
  the capacitance, and passed sign-off's drc (main and extra rules, 735 s),
  lvs, frozen and routing checks (``signoff run --only
  drc,lvs,frozen,routing``). The port nets gained 37.5% and the clock nets
  12.8%, and the output arcs grew by up to 0.31 ns.
- F2 keeps fill 1.0 um from the wires of the clock nets and of the nets on
  a signal pin on every layer. Metal2 fell to 33.86%, under its 35% rule.
- F3 does so on Metal3 and above only. It kept Metal2 at 35.57% and most of
  F2's gain, but its skew and spread stayed 0.025 and 0.029 ns above release
  1.8's. The clock nets had gained 9% through the fill above and below
  their trunks, 469 nets that drive buffers alone, with 25.0 mm of wire on
  Metal4 and 28.7 mm on Metal5.
- F4 (``flow/compact_fill.tcl``) is F3 with the fill on the layers next to
  a trunk's kept 1.0 um from it. The clock nets gained 3.5%, skew and
  spread came within 0.016 and 0.020 ns of release 1.8, the fill margin at
  1.2 times rose to -0.071 ns, and every metal stayed above 35%. F4 is
  taken.

3 Extraction
------------

The project's extraction reads the fill from the DEF and takes it as
capacitance to ground. On the closing layout it adds 9.951 pF to 227.462 pF
(4.37%) with the same resistors and couplings on every net. Capacitance
added by class (``make filled-capacitance``, pF)::

    class          nets    before     after    added  added %  median %  largest %
    clock          1566    16.712    17.292    0.580     3.47      2.72      20.68
    ports           211     1.069     1.383    0.314    29.38     30.44      52.00
    alu             308     3.802     3.899    0.097     2.55      1.91      14.48
    files          1697     9.855    10.267    0.412     4.18      2.80      44.57
    multipliers    1482    11.648    12.259    0.612     5.25      4.07      39.43
    other         21384   184.377   192.313    7.936     4.30      2.17      55.73
    all           26648   227.462   237.413    9.951     4.37

Sign-off's extraction leaves the fill out. Its typical parasitics of the
filled level give every one of the 26,648 nets the capacitance that they
have in release 1.8's (219.108 pF in all), although the layout that it
reads holds the 139,020 fill shapes, and its ``power_mw``, setup and hold
equal release 1.8's to the last digit (23.066 mW, +0.21969 and +0.063731
ns). The project's timing and power with fill stand beside sign-off.

The grounded fill is an upper bound on each net. Two bounds cover the mix
(``make filled-hold-bound``, ``filled-setup-bound``): with the clock nets
filled and every other net bare, hold at the fast corner is +0.064 ns; with
the clock nets bare and every other net filled, setup at the slow corner
is +0.198 ns and the bypass loop +0.478 ns.

4 Closing layout
----------------

``signoff run signoff/alc_cluster_compact_fill.toml --record -j 8`` on the
closing layout ended with SIGNOFF OPEN: 30 checks passed and drc is open on
``rule/TM2.c`` alone, the item that ``tb/pending`` lists by the
specification. The main and extra rules found nothing on the fill, LVS
passed with the fill floating, and the frozen, routing and rebuilt checks
passed. Its figures equal release 1.8's, since its extraction leaves the
fill out, and were written to ``runs/signoff.csv`` as the level's rows::

    OPEN  drc          3 of 4 items passed, 719 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  frozen       7 of 7 items passed, 100 s
    PASS  lvs          10 of 10 items passed, 240 s
    SIGNOFF OPEN alc_cluster_compact_fill (not signed off): 30 passed; open: drc

The density deck ran for 182 s on the filled GDS (254 s on release 1.8's).
The figures for the chip against release 1.8 are listed in the following
table; those with the fill come from the project's reports (``make
filled-checks``), and density from ``make filled-density``.

=====================================  ===================  ===================
Figure                                 Release 1.8          Release 1.9
=====================================  ===================  ===================
Density rules failed                   11 (run 042)         1 (``TM2.c``)
Metal1 to Metal5 over the die          34.1, 17.5, 21.5,    41.3, 35.5, 36.6,
                                       18.7, 8.7%           39.2, 36.8%
Worst window, Metal1 to Metal5         34.9, 14.8, 19.5,    40.7, 31.3, 32.0,
                                       14.2, 8.3%           33.7, 33.5%
TopMetal1, Activ, GatPoly              7.2, 35.7, 17.9%     40.4, 36.6, 18.4%
Fill shapes, metal and front end       --                   139,020 and 2,498
GDS                                    36,149,848 bytes     45,207,100 bytes
DRC of sign-off, density deck          721 s, 254 s         719 s, 182 s
Capacitance, all nets (own)            227.462 pF           237.413 pF
Setup, slow / fast (own)               +0.213 / +1.514 ns   +0.210 / +1.505 ns
Hold, slow / fast (own)                +0.275 / +0.067 ns   +0.268 / +0.064 ns
Bypass loop, slow / fast               +0.532 / +3.910 ns   +0.476 / +3.901 ns
Fill margin at 1.1 / 1.2 times         +0.188 / +0.020 ns   +0.168 / -0.071 ns
Skew, port spread, slow (own)          0.246, 0.135 ns      0.262, 0.155 ns
Compute reset recovery slow, removal   +3.798, +0.559 ns    +3.762, +0.567 ns
fast
Own power, with the access power       22.118, 23.180 mW    22.282, 23.344 mW
Sign-off ``power_mw``                  23.066 mW            23.066 mW (no fill)
Idle (own)                             3.388 mW             3.422 mW
Arcs worse by over 0.05 ns, slow,      --                   27, 6, 1 of 425
typical, fast
=====================================  ===================  ===================

The equivalence of the final netlist with the RTL, the four-state runs,
the scan shift of all ten chains, the view check, the power self-test, the
SRAM count and the static drop (own 0.23% on VDD, as release 1.8's) passed
on the filled level.

5 What was not tried
--------------------

One seed of the fill grid was tried. The top-up fills every gap on the
layers under their aims rather than only up to the aims. Fill was kept off
the SRAMs on Metal1 to Metal5 by choice, and not tried over them.
