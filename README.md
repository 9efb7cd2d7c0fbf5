# Thistledown-ALC cluster macro

`alc_cluster` is one VLIW arithmetic cluster of a stream signal processor,
hardened as a flat macro on IHP SG13G2 for a 133 MHz compute clock. It takes a
112-bit decoded VLIW word per cycle from the sequencer and exchanges 32-bit
sample streams with the stream register file. It contains two ALUs, two
four-stage 16 x 16 multipliers, a radix-2 divider, ten 20-entry register files
in flops with a one-cycle bypass from both ALUs, an operand crossbar, six
256 x 32 SRAMs (inbound and outbound ping-pong buffers and a two-bank
scratchpad) and a settings ring on its own 25 MHz clock.

![Routed layout of release 1.1](doc/images/alc_cluster_routed.png)

The dense macro of release 1.2, routed, and the gcell edges that its global
route left over their adjusted capacity (horizontal left, vertical right,
every one with free tracks):

![Routed dense macro](doc/images/alc_cluster_dense_routed.png)
![Congestion of the dense macro](doc/images/alc_cluster_dense_congestion.png)

The low-power macro of release 1.3, routed in the same outline:

![Routed low-power macro](doc/images/alc_cluster_lp_routed.png)

The macro of release 1.4, the low-power macro closed at 160 MHz:

![Routed 160 MHz macro](doc/images/alc_cluster_fast_routed.png)

The scratchpad derivative of release 1.5, with its two 512 x 32 banks side by
side at the north edge, routed:

![Routed scratchpad derivative](doc/images/alc_cluster_sp512_routed.png)

The power revision of the 160 MHz macro, release 1.6, routed in the outline
of release 1.4:

![Routed power revision](doc/images/alc_cluster_fast_b_routed.png)

The tall derivative of release 1.7, routed, with its SRAMs in one column at
the east edge and its stream pins between the inbound and outbound pairs:

![Routed tall derivative](doc/images/alc_cluster_tall_routed.png)

## Release 1.7

Release 1.7 is commit e65fc5a (tag `v1.7` where the repository keeps tags;
the documents name the commit in any case). It adds a seventh hard macro,
signed off as `alc_cluster_tall`: the 160 MHz macro of release 1.6 in an
outline 1.3 times taller than wide, for a chip that stacks its clusters in
columns beside a vertical stream register file. The streams (`sin_*`,
`sout_*`) lie on the east edge and the VLIW word, stall, ring, clocks,
reset and test pins on the west edge; the chip's east column places the
macro mirrored about its vertical axis (MY), which its abstract allows
(`SYMMETRY Y`) and its straps keep, since they stand symmetric about that
axis. The cell name stays `alc_cluster`. Its RTL, testbench, clocks and
port budgets are those of release 1.6, and its final netlist is proved equal
to that RTL. The SRAMs stand in one column at the east edge, from the north
the scratchpad pair, the inbound pair, the stream pocket and the outbound
pair, and the clock tree has a leaf span of 100 um (`doc/plan.rst` section
19; settings in `flow/tall.tcl`, SRAMs and pins placed by
`flow/macros_tall.tcl` and `flow/pins_tall.tcl`). Releases 1.0 to 1.6 are
unchanged. Its views are in `views/1.7/` with their `MANIFEST.txt`.

The figures of release 1.7 come from run 039, `make signoff` from a clean
checkout of commit e65fc5a, which rebuilt all eight levels in 8,178 s and
ended with SIGNOFF PASS for each, every manifest equal to the views it built
(`runs/039-release-1.7-signoff.rst`); its
arrangements, levers and closing layout are recorded in run 038
(`runs/038-tall-outline.rst`), and the chip team's notes are in
`doc/integration.rst` section 21. Later commits change only documents and
run records.

| Target | Required | Release 1.7, tall derivative |
|---|---|---|
| Die | at most 1,125,000 um2, height over width 1.28 to 1.32 | 929.28 x 1209.60 um, 1,124,057 um2, 1.3017 |
| Pins | streams east, the rest west; placeable in R0 and MY | 68 stream pins east, 145 west, all Metal3; straps symmetric, `SYMMETRY Y` |
| SRAMs | at least 296,900 um2 | six 256 x 32 |
| Power, sustained FIR workload at 6.25 ns | at most 24.0 mW with the SRAM access power, aim 23.7 mW | 23.39 mW (analysis 22.32 mW plus 1.06 mW of access power), 0.61 mW under the limit |
| Power, idle after reset | reported | 3.63 mW |
| Energy per FIR output | reported | 1.17 nJ |
| Compute clock, slow corner, 5% OCV | 6.25 ns, setup uncertainty 225 ps | setup slack +0.374 ns |
| Hold, fast corner | hold uncertainty 50 ps | hold slack +0.088 ns |
| Bypass loop in one cycle | slack >= 0 at both corners | +0.409 ns slow, +3.905 ns fast |
| Compute reset | recovery and removal at both corners | +3.798 ns recovery slow, +0.551 ns removal fast |
| Port budgets | 3.0 ns streams, 3.75 ns sequencer, 18 ns ring | met |
| Clock tree | clock slew <= 150 ps, port registers within 0.1 ns of the mean | 61 ps, skew 0.202 ns, 1,240 buffers; port registers within 0.112 ns, aim missed |
| Skew at leaf spans 50 um shorter and longer | moves by less than 0.05 ns | 0.189, 0.202, 0.193 ns at 50, 100, 150 um (0.013 ns) |
| Fill margin | setup >= 0 at 1.1 times the capacitance, no worse than -0.192 ns at 1.2 | +0.188 ns at 1.1, -0.016 ns at 1.2 |
| FIR, 16 taps Q15 | <= 8 cycles per output | 8.0 at 6.25 ns |
| VLIW issue | 1 word per cycle | 1.0 |
| Static IR drop | <= 3% per rail | 0.153% (1.84 mV) |
| DRC with the extra rules, LVS, antennas | clean | 0 markers, clean, 0 |
| Coverage | 90% lines and branches | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 18 of 20 caught, the 2 equivalent survivors of release 1.3 |
| Equivalence | final netlist against the RTL | proved |

## Release 1.6

Release 1.6 is commit 8d05918 (tag `v1.6` where the repository keeps tags;
the documents name the commit in any case). It adds a sixth hard macro,
signed off as `alc_cluster_fast_b`: a revision of the 160 MHz macro of
release 1.4 that a chip places in its stead, with the cell name, outline,
pins, layers and straps of release 1.4 (`make fastb-check-pins` compares
its abstract with `views/1.4/alc_cluster.lef`). It supersedes release 1.4,
whose power with the SRAM accesses counted one by one is about 24.58 mW,
above its limit of 24.0 mW. Its RTL and testbench are those of release 1.4,
unchanged; its layout is built at a placement density of 0.95 with a clock
tree without `sg13g2_buf_16` below its root, at a leaf span of 150 um,
without the SRAM clock buffers of release 1.4 and with 0.2 ns of setup
margin in every repair (`doc/plan.rst`, section 18; settings in
`flow/fast_b.tcl`). Its sign-off adds the SRAM access power that the power
analysis leaves out, 0.177 mW to each 256 x 32 (`make fastb-sram-energy`
checks it against the count). Releases 1.0 to 1.5 are unchanged and rebuild
byte for byte. Its views are in `views/1.6/` with their `MANIFEST.txt`.

The figures of release 1.6 come from run 037, `make signoff` from a clean
checkout of commit 8d05918, which rebuilt all seven levels in 6,904 s and
ended with SIGNOFF PASS for each, every manifest equal to the views it built
(`runs/037-release-1.6-signoff.rst`); its trials and
closing layout are recorded in run 036 (`runs/036-power-revision.rst`), and
the chip team's notes are in `doc/integration.rst` section 20. Later commits
change only documents and run records.

| Target | Required | Release 1.6, power revision of the 160 MHz macro |
|---|---|---|
| Die, pins, straps | those of release 1.4, at most 1,125,000 um2 | 1204.32 x 933.66 um, 1,124,425 um2; abstract's pins and size equal to 1.4 |
| SRAMs | at least 296,900 um2 | six 256 x 32 |
| Power, sustained FIR workload at 6.25 ns | at most 24.0 mW with the SRAM access power | 23.74 mW (analysis 22.68 mW plus 1.06 mW of access power; clock 5.47, registers 10.98, logic 6.07, SRAMs 1.22) |
| Power, idle after reset | reported | 3.82 mW |
| Energy per FIR output | reported | 1.19 nJ |
| Compute clock, slow corner, 5% OCV | 6.25 ns, setup uncertainty 225 ps | setup slack +0.311 ns |
| Hold, fast corner | hold uncertainty 50 ps | hold slack +0.061 ns |
| Bypass loop in one cycle | slack >= 0 at both corners | +0.313 ns slow, +3.851 ns fast |
| Compute reset | recovery and removal at both corners | +3.619 ns recovery slow, +0.612 ns removal fast |
| Port budgets | 3.0 ns streams, 3.75 ns sequencer, 18 ns ring | met, port registers within 0.077 ns of the mean |
| Clock tree | clock slew <= 150 ps, port registers within 0.1 ns | 60 ps, skew 0.282 ns, 1,121 buffers |
| Skew at leaf spans 50 um shorter and longer | moves by less than 0.05 ns | 0.251, 0.282, 0.241 ns at 100, 150, 200 um (0.041 ns) |
| Fill margin | setup >= 0 at 1.1 times the capacitance, no worse than -0.192 ns at 1.2 | +0.073 ns at 1.1, -0.151 ns at 1.2 |
| FIR, 16 taps Q15 | <= 8 cycles per output | 8.0 at 6.25 ns |
| VLIW issue | 1 word per cycle | 1.0 |
| Static IR drop | <= 3% per rail | 0.187% (2.25 mV) |
| DRC with the extra rules, LVS, antennas | clean | 0 markers, clean, 0 |
| Coverage | 90% lines and branches | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 18 of 20 caught, the 2 equivalent survivors of release 1.3 |
| Equivalence | final netlist against the RTL | proved |

The power of every level with a power limit, as signed off and with the SRAM
accesses counted one by one (the sign-off total plus the counted access
power less the analysis's own weighing of the same conditions, run 036
section 4):

| Level | Limit | Sign-off | With the access count |
|---|---|---|---|
| Release 1.3, low power, 7.5 ns | 20.0 mW | 18.88 mW | 19.76 mW |
| Release 1.4, 160 MHz | 24.0 mW | 23.52 mW | 24.58 mW, above the limit; superseded by 1.6 |
| Release 1.5, scratchpad derivative, 7.5 ns | 20.0 mW | 19.86 mW, count included | 19.86 mW |
| Release 1.6, power revision, 6.25 ns | 24.0 mW | 23.74 mW, count included | 23.74 mW |
| Release 1.7, tall derivative, 6.25 ns | 24.0 mW | 23.39 mW, count included | 23.39 mW |

## Release 1.5

Release 1.5 is commit a3b42e3 (tag `v1.5` where the repository keeps tags;
the documents name the commit in any case). It adds a fifth hard macro,
signed off as `alc_cluster_sp512`: the low-power macro of release 1.3 with
each scratchpad bank on an `RM_IHPSG13_1P_512x32_c2_bm_bist`, so that each
bank holds 1,024 halfwords, at 7.5 ns in an outline of its own derived at 65%
starting utilization (`doc/plan.rst`, section 17; settings in
`flow/sp512.tcl`). Its RTL is that of release 1.3 with `sp512/rtl.patch`
(10-bit pointers and bounds, a 91-bit ring), and its testbench is the locked
testbench with `sp512/tb.patch` and the new tests of `sp512/`. A program for
it writes a ring of 91 bits a cluster with the map of `doc/plan.rst`
section 17.2. Releases 1.0 to 1.4 are unchanged and rebuild byte for byte.
Its views are in `views/1.5/` with their `MANIFEST.txt`.

The figures of release 1.5 come from run 035, `make signoff` from a clean
checkout of commit a3b42e3, which rebuilt all six levels and ended with
SIGNOFF PASS for each (`runs/035-release-1.5-signoff.rst`); its layout and
trials are recorded in run 034 (`runs/034-scratchpad-derivative.rst`), and
the chip team's notes are in `doc/integration.rst` section 19. Its sign-off
power includes the stream SRAMs' access energy, which the sign-off's power
analysis leaves out and the project counts edge by edge (`make
sp512-sram-energy`). Counted the same way, release 1.4 draws about
24.58 mW, above its limit of 24.0 mW, although its sign-off passed with
23.52 mW; release 1.6 supersedes it.

| Target | Required | Release 1.5, scratchpad derivative |
|---|---|---|
| Die | at most 1,241,000 um2 | 1266.24 x 979.02 um, 1,239,674 um2 |
| SRAMs | at least 357,300 um2 | four 256 x 32 and two 512 x 32, 357,394 um2 |
| Scratchpad | at least 1,024 halfwords a bank | 1,024 (`FIGURE sp_bank_halfwords`), 512 on an RTL whose pointer keeps 9 bits |
| Starting utilization | 65%, aspect 1.3:1 | 65.2% |
| Power, sustained FIR workload | at most 20.0 mW | 19.86 mW with the SRAM access power (clock 4.99, registers 9.17, logic 4.68, SRAMs 1.01) |
| Power, idle after reset | reported | 3.60 mW |
| Energy per FIR output | reported | 1.19 nJ |
| Compute clock, slow corner, 5% OCV | 7.5 ns, setup uncertainty 225 ps | setup slack +0.360 ns; scratchpad read +0.355 ns |
| Hold, fast corner | hold uncertainty 50 ps | hold slack +0.105 ns |
| Bypass loop in one cycle | slack >= 0 at both corners | +0.639 ns slow, +4.782 ns fast |
| Port budgets | 3.0 ns streams, 3.75 ns sequencer, 18 ns ring | met, port registers within 0.081 ns of the mean |
| Clock tree | clock slew <= 150 ps, port registers within 0.1 ns | 58 ps, skew 0.138 ns, 1,139 buffers |
| Skew at leaf spans 50 um shorter and longer | moves by less than 0.05 ns | 0.129, 0.138, 0.137 ns at 150, 200, 250 um (0.009 ns) |
| Fill margin | setup >= 0 with every capacitance 20% higher | +0.255 ns at 1.1, +0.050 ns at 1.2 |
| FIR, 16 taps Q15 | <= 8 cycles per output | 8.0, also with the coefficients at halfwords 520 to 535 |
| VLIW issue | 1 word per cycle | 1.0 |
| Static IR drop | <= 3% per rail | 0.094% (1.13 mV) |
| DRC with the extra rules, LVS, antennas | clean | 0 markers, clean, 0 |
| Coverage | 90% lines and branches | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 18 of 20 caught, the 2 equivalent survivors of release 1.3 |
| Equivalence | final netlist against the RTL | proved |

## Release 1.4

Release 1.4 is commit fb85fae (tag `v1.4` where the repository keeps tags;
the documents name the commit in any case). It adds a fourth hard macro,
signed off as `alc_cluster_fast`: the low-power macro of release 1.3 closed
with the compute clock at 6.25 ns (160 MHz) in the same outline, with the
same pins and straps (`doc/plan.rst`, section 16; settings in
`flow/fast.tcl`, constraints in `constraints/alc_cluster_fast.sdc`). Its RTL
and testbench are those of release 1.3, unchanged; synthesis and every
repair run at the new period, the compute reset is distributed by a planned
tree, each SRAM's clock hangs on a buffer of its own, and the ECO stage
repairs the routed layout with the capacitance 10% higher. The ring clock,
the shift clock and the port budgets in nanoseconds are those of release 1.3.
Releases 1.0 to 1.3 are unchanged: the RTL of release 1.0 stays in `rtl/`
(frozen at commit a6bb13f), the 1.1 fix and its tests and the 1.3 power
changes are patches in `eco/` and `lp/`, and their layouts rebuild byte for
byte. The views of the 160 MHz macro are in `views/1.4/`, those of the
low-power macro in `views/1.3/`, of the dense macro in `views/1.2/`, of
release 1.1 in `views/` and of release 1.0 in `views/1.0/`, each with its
`MANIFEST.txt`. The chip places any of the macros of releases 1.1 to 1.4,
since all keep the cell name `alc_cluster`.

The figures below come from run 033, `make signoff` from a clean checkout of
commit fb85fae, which rebuilt all five levels and ended with SIGNOFF PASS for
each (`runs/033-release-1.4-signoff.rst`): releases 1.0 to 1.3 with their
figures unchanged against `runs/signoff.csv`, then the 160 MHz macro against
its own recorded figures (`runs/032-speed-grade.rst`). Release notes are in
`doc/release_notes.rst`, and the chip team's notes in `doc/integration.rst`
(section 16 for the dense macro, 17 for the low-power macro, 18 for the
160 MHz macro). Idle power comes from the project's own simulation of each
final netlist (`make fast-power-idle`, `make lp-power-idle`, `make
dense-power-idle`); the skew at the leaf spans of release 1.2 comes from run
027, that of release 1.3 from run 029 and that of release 1.4 from run 032.
The loop figures of every level come from the loop report that starts at
every register launching into the loop cycle (run 031), which gives lower
figures than the releases first stated. Later commits change only documents,
run records, and one line of `tools/log_errors.txt` that fails a layout step
on a crosstalk flag of a set or reset net; every level rebuilds byte for byte
with it (run 032 section 3).

| Target | Required | Release 1.1 | Release 1.2, dense | Release 1.3, low power | Release 1.4, 160 MHz |
|---|---|---|---|---|---|
| Die | at most 1,302,620 um2 (1.1), at most 1,125,000 um2 (dense, low power, 160 MHz) | 1295.52 x 1005.48 um, 1,302,619 um2 | 1204.32 x 933.66 um, 1,124,425 um2 | same outline, 1,124,425 um2 | same outline, 1,124,425 um2 |
| Starting utilization | 56% (1.1), 65% (dense), aspect 1.3:1 | 55.9% | 65.2% | 66.4% | 66.4% |
| Power, sustained FIR workload | at most 20.0 mW (low power), at most 24.0 mW at 6.25 ns (160 MHz), reported otherwise | 22.98 mW (clock 5.23, registers 12.96, logic 4.66, SRAMs 0.13) | 22.82 mW (4.92, 13.01, 4.77, 0.13) | 18.88 mW (4.68, 9.09, 4.98, 0.13) | 23.52 mW at 6.25 ns (6.23, 10.97, 6.16, 0.16) |
| Power, idle after reset | reported | not run | 4.74 mW | 3.37 mW | 4.41 mW at 6.25 ns |
| Energy per FIR output | reported | 1.38 nJ | 1.37 nJ | 1.13 nJ | 1.18 nJ |
| Compute clock, slow corner, 5% OCV | 7.5 ns (6.25 ns for 1.4), setup uncertainty 225 ps | setup slack +0.870 ns | +1.227 ns | +0.913 ns | 6.25 ns: +0.354 ns |
| Hold, fast corner | hold uncertainty 50 ps | hold slack +0.061 ns | +0.089 ns | +0.080 ns | +0.084 ns |
| Ring clock | 40 ns, asynchronous to clk | met in func and shift | met in func and shift | met in func and shift | met in func and shift |
| Bypass loop in one cycle, no exception | slack >= 0 at both corners, from every launch register | +1.021 ns slow, +4.919 ns fast (first stated +1.165) | +1.410, +4.985 ns (first +1.442) | +1.028, +4.964 ns (first +1.534) | +0.389 ns slow, +3.845 ns fast |
| Port budgets | 3.0 ns streams, 3.75 ns sequencer, 18 ns ring | met, port registers within 0.069 ns of the mean | met, within 0.084 ns | met, within 0.035 ns | met at 6.25 ns, within 0.052 ns |
| Clock tree | clock slew <= 150 ps, port registers within 0.5 ns | 67 ps, skew 0.148 ns, 996 buffers | 69 ps, skew 0.212 ns, 967 buffers | 64 ps, skew 0.171 ns, 932 buffers | 65 ps, skew 0.155 ns, 982 buffers |
| Skew at leaf spans 50 um shorter and longer | moves by less than 0.05 ns (dense, low power, 160 MHz) | not run | 0.165, 0.212, 0.185 ns at 200, 250, 300 um (0.047 ns) | 0.166, 0.171, 0.200 ns at 150, 200, 250 um (0.029 ns) | 0.142, 0.155, 0.173 ns at 150, 200, 250 um (0.018 ns) |
| FIR, 16 taps Q15 | <= 8 cycles per output | 8.0 (1920 cycles, 240 outputs) | 8.0 | 8.0 | 8.0 at 6.25 ns |
| VLIW issue | 1 word per cycle | 1.0 (1920 words in 1920 cycles) | 1.0 | 1.0 | 1.0 |
| Static IR drop | <= 3% per rail | 0.09% (1.08 mV) | 0.094% (1.12 mV) | 0.118% (1.42 mV) | 0.104% (1.25 mV) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, TopMetal2 unused | as required | as required | as required |
| DRC with the extra rules, LVS, antennas | clean | 0 markers, clean, 0 | 0 markers, clean, 0 | 0 markers, clean, 0 | 0 markers, clean, 0 |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% at 6.25 ns |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 caught, 0 surviving (table below) | 30 of 30 and 20 of 20 caught, 0 surviving | 30 of 30 and 18 of 20 caught, 2 surviving, both equivalent | 30 of 30 and 18 of 20 caught, the same 2 surviving |
| Ring reset with `test_mode` = 1 | defaults from the 1st `clk` edge after `rst_ring_n` rises | run `testmode` passes (fails on the 1.0 RTL) | same RTL and bench | same bench, RTL of 1.1 with the power changes | same bench at 6.25 ns |
| Registers against release 1.1 | same content in every cycle (low power, 160 MHz) | not applicable | same RTL | 333 registers, ports and SRAM pins equal over 1,000,000 lockstep cycles; not proved | RTL of 1.3; lockstep equal over 1,000,000 cycles at 6.25 ns |
| ECO on the 1.0 layout (1.1) | metal-only, trees, pins and placement kept | 0 cells added, removed, resized or moved, 2 nets rerouted | not applicable | not applicable | not applicable |
| Size | planned about 17,200 cells (`doc/plan.rst`, 11.1; the limits take 34,400, with at most 1.5 times it synthesized) | 17,072 cells without buffers and ties (patched RTL) | 17,072 | 18,449 (20,191 with buffers and ties) | 18,418 (20,162 with buffers and ties) |

The mutant figures of run 033 (and of runs 035 and 037 for releases 1.5 and
1.6, which gave the same figures for the earlier levels) are listed
in the following table as caught, proved equivalent and surviving.

| Level | All modules (30) | Control logic (20) |
|---|---|---|
| Release 1.0 | 30, 1, 0 | 20, 2, 0 |
| Release 1.1 ECO level | 30, 1, 0 | 20, 2, 0 |
| Release 1.2, dense | 30, 1, 0 | 20, 2, 0 |
| Release 1.3, low power | 30, 1, 0 | 18, 1, 2 |
| Release 1.4, 160 MHz | 30, 1, 0 | 18, 1, 2 |
| Release 1.5, scratchpad derivative (run 035) | 30, 1, 0 | 18, 1, 2 |
| Release 1.6, power revision (run 037) | 30, 1, 0 | 18, 1, 2 |
| Release 1.7, tall derivative (run 039) | 30, 1, 0 | 18, 1, 2 |

The two survivors of the low-power level, and of the 160 MHz level on the
same RTL, each hold `write_enable` at 1 in
the write select of one entry of a multiplier `b` file (`alc_regfile.sv` line
39 of the 1.3 RTL, entry 12 of `u_rf_mul0_b` and entry 19 of `u_rf_mul1_b`).
The select then differs only in a stalled cycle, in which the crossbar still
routes the held write to that entry, and the same write with the same data
takes place when the stall ends, with no operand read in between. Both are
equivalent to the design, no test can catch them, and they are listed with
that reason in `tb/pending`.

A clean-checkout `make signoff` of commit 470e850 on a slower, busier machine
ended with SIGNOFF PASS at both levels of that time but left one survivor at
each: at release 1.0 (control draw) `m3_control_q.destination != DEST_NONE`
stuck at 1 in the write request of `u_datapath.u_mul1` (`rtl/alc_mul.sv`
line 252), and at release 1.1 (all modules) `move_destination[2]` stuck at
1 in `move_destination != DEST_NONE` (`alc_datapath.sv` line 374). Each
raises only a write request whose destination is `DEST_NONE` (code 0). The
crossbar (`rtl/alc_crossbar.sv`) grants and counts collisions only for codes
1 to 15, and the request feeds nothing else, so both mutants are equivalent
to the design and no test can catch them. Sign-off replaces such a mutant
only when its proof ends within about a minute, which a busier machine can
miss. The bench and the RTL stay as they are.

### Closed and open

Closed in release 1.7: the 160 MHz macro in a tall outline with its
streams on the east edge, placeable as drawn and mirrored, with SIGNOFF
PASS at 23.39 mW (run 038); the plan of its edges, outline, arrangements,
grid and trees first, reviewed by a separate reviewer (`doc/design_review.rst`
section 10); a floorplan check that takes its pin sides and die aspect from
the settings and fails on a macro off the row grid, a pin beside an SRAM or
a strap without its mirror image; path classes at placement and after the
trees; the own power estimate at placement.

Closed in release 1.6: the 160 MHz macro within its power limit with the
SRAM access power counted, SIGNOFF PASS at 23.74 mW, pin for pin in place
of release 1.4 (run 036); the plan of its levers first, reviewed by a
separate reviewer (`doc/design_review.rst` section 9); one method for the
counted power of every level; the fill margin as a check with aims among
the own checks of releases 1.4, 1.5 and 1.6; a comparison of an abstract's
pins and of the timing-model arcs with a released macro's.

Closed in release 1.5: the scratchpad derivative with SIGNOFF PASS at
19.86 mW and 1,024 halfwords a bank (run 034); its ring map, pointer and
bound rules in the specification first, reviewed by a separate reviewer
(`doc/design_review.rst` section 8); the model's bank depth as a parameter,
tested at both depths; the flow and checks for several SRAM cells and three
scratchpad arrangements; an own count of the SRAM access energy; a repair
stage that gives a port its buffer back; layout stages that follow every
settings file their settings source.

Closed in release 1.4: the 160 MHz macro with SIGNOFF PASS at 6.25 ns and
23.52 mW (`runs/032-speed-grade.rst`), without an RTL change; a planned tree
for the compute reset (recovery +3.553 ns, removal +0.630 ns, 10 cells on the
worst path against 29 in release 1.3); SRAM clocks on buffers of their own,
which keep the skew within 0.018 ns across the leaf spans; an ECO stage that
repairs the routed layout at a fill scale; a loop report that starts at every
register launching into the loop cycle, found on the timing graph, with a
self-test that leaves one out (`runs/031-loop-report.rst`); constraints that
take the period of a speed grade from the level's own file.

Closed in release 1.3: the low-power macro at 18.88 mW with SIGNOFF PASS,
3.95 mW below release 1.2 in the same outline (`runs/029-power-recovery.rst`);
its clock trees at four leaf spans, where the span of release 1.2 built a
tree two levels deeper; pin guards in the routing stages, which keep other
nets out of the abstract's clearance beside each pin; `make signoff` runs each
level's own checks before the next level; `make fill-margin` on the dense
macro (setup +1.167, +0.960, +0.760 ns at 1.0, 1.1 and 1.2 times the
capacitance) and on the low-power macro (+0.833, +0.633, +0.396 ns), hold
unchanged within 0.01 ns.

Closed in release 1.2: the dense macro at 1,124,425 um2 with SIGNOFF PASS;
the cause of the skew spread of run 021 (an SRAM clock hung on a weak tap
whose wire detours round the other SRAM of its pair, `runs/026-clock-branch.rst`),
fixed in the dense macro's tree stage; congestion beside the scratchpad pair,
traced to a supply strap's via stacks and cut from 76 to 22 gcell edges over
their adjusted capacity by moving the straps (`runs/027-dense-floorplan.rst`).

Closed in release 1.1: the ring reset with `test_mode` = 1. Closed in release
1.0: the frozen outline as a goal, clock trees by plan, hold by class with a
margin for port registers, a post-route ECO stage, power on the sustained
workload, the grid derived in the specification, timing models that are
never optimistic (`make check-views`, 425 arcs a corner), metal density
measured and the view manifest.

No sign-off item is pending at any level. The following are open or were
not run:

- Release 1.4 draws about 24.58 mW on its workload when its SRAM accesses
  are counted one by one, 0.58 mW above its limit of 24.0 mW; its sign-off
  passed with 23.52 mW because the power analysis weighs the SRAMs' access
  energy by independent enable probabilities (run 034 section 3, corrected
  in run 036). Release 1.6 supersedes it. Release 1.3 draws about
  19.76 mW, below its limit. Neither level's sign-off configuration was
  changed.
- Release 1.7 keeps its stream port registers within 0.112 ns of the
  mean clock arrival of the port registers at the slow corner, against the
  aim of 0.1 ns (0.054 ns typical, 0.036 ns fast); the layouts that kept
  them within 0.06 ns drew 0.6 to 0.7 mW more (run 038). One seed was
  tried, and neighbouring trials differ by up to 0.7 mW. Its timing models
  differ from release 1.6's (`doc/integration.rst` section 21.4), as its
  pins lie elsewhere. Arrangement B of the plan was not routed.
- Release 1.6 keeps 0.26 mW under its power limit, 0.04 mW short of the
  plan's aim of 0.3 mW for glitch power and a second seed, which no figure
  counts; one seed was tried. Its timing models differ from release 1.4's
  (`doc/integration.rst` section 20.4): the `vliw_word` hold grows by up to
  0.149 ns at the fast corner, so a chip closed against the 1.4 models times
  again. The share of the SRAMs' sign-off power that the analysis puts on
  their clock pins is not measured apart from their input pins. Its fill
  margin at 1.2 times the capacitance is -0.151 ns.
- The scratchpad derivative keeps 0.145 mW below its power limit and
  +0.050 ns of setup slack with every capacitance 20% higher; its scratchpad
  read (+0.355 ns) is its worst path. One seed was tried. Its RTL is not
  compared with an earlier release by lockstep, since its ring map differs.

- The 160 MHz macro keeps +0.043 ns of setup slack with every capacitance
  10% higher, its fill aim, and misses by 0.192 ns on five endpoints at 20%
  (`make fast-fill-margin`), so the chip's fill must add less than about 15%
  to its line capacitance. Its loop keeps +0.389 ns at the slow corner; the
  early bypass select of plan 16.3 stays a reserve that was not built. Its
  power leaves 0.48 mW below the limit; its clock tree came out one level
  deeper than that of release 1.3 and takes 0.62 mW more than the clock
  ratio gives. One seed and one placement density were tried.

- Metal density: no macro holds fill, and the PDK's minimum density
  rules fail on every metal layer (`make density`). The chip's fill step must
  fill the macro's area; with every capacitance 20% higher, release 1.1
  keeps about 0.36 ns of setup slack, the dense macro 0.76 ns and the
  low-power macro 0.40 ns (`make fill-margin`).
- No chip route was tried against any LEF abstract.
- The hold of the ring link between clusters is left to the chip
  (`doc/integration.rst` section 7).
- The timing models hold for an sg13g2_buf_4 driver on every input.
- The released trees of 1.0 and 1.1 keep their SRAM tap rule, which hangs
  `u_ibuf0` on an sg13g2_buf_2 tap, so their skew must be judged again after
  any netlist change.
- In the dense macro the skew of the chosen span (0.212 ns) is the largest
  of the three spans, and its outbound SRAM channel is 85.8% full; both
  passed sign-off.
- The RTL of release 1.3 is not proved equal to that of release 1.1: the
  equivalence checker ended NOT-EQUIVALENT on renamed bank registers and on
  data-hold inputs that differ only while their gate is closed
  (`runs/029-power-recovery.rst` section 7). A lockstep simulation of both
  RTL releases found every register, port and SRAM pin equal over 1,000,000
  cycles (`make lp-lockstep`), with `scan_en` and `test_mode` low.
- The low-power macro's setup slack is 0.31 ns below that of the dense
  macro, on the same SRAM write-data path, because its SRAM clocks arrive
  0.1 ns earlier in the new tree. The ALU file write paths, which carry the
  data-hold AND, follow at +0.99 ns, so a later SRAM clock gained only
  0.027 ns in a trial (run 029 section 6). The repair margins are those of
  release 1.2, and no cell was downsized for power. Its idle power and both
  power estimates count no glitch power.
- Four leaf spans were built for the low-power macro without the pin guards
  of its closing layout; one seed and one placement density were tried. Its
  outbound and scratchpad SRAM channels are 89.2% and 86.8% full; both
  routed without a marker.
- In the layout's own merged mode the 1.1 ECO level and the dense macro take
  `test_mode` at the clock edge (`constraints/alc_cluster_eco1.sdc`), since
  the fix puts that static pin in front of the flag registers. Sign-off times
  func and shift with the constraints of release 1.0. In the dense macro the
  setup arcs of `rst_n`, `rst_ring_n` and `test_mode` grow by up to 2.7 ns
  (`doc/integration.rst` section 16.3).

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model tests, the testbench with coverage and mutants through
the sign-off command, the patched testbench of release 1.1 on the patched RTL,
the flow through global placement with its floorplan check, equivalence of
that netlist with the RTL, the early sign-off, the dense macro's flow through
global placement with its floorplan check, for the low-power macro its
testbench, the lockstep run against the 1.1 RTL and its flow through global
placement with its floorplan check, the same three for the 160 MHz macro
with the bench and the lockstep at 6.25 ns, for the scratchpad derivative
its testbench and its flow through global placement with its floorplan
check, the power revision's flow through global placement with its
floorplan check (its RTL and bench are those of the 160 MHz macro), and the
tall derivative's flow through global placement with its floorplan check,
pin sides, die aspect and strap symmetry among them, in fifteen steps. The model tests cover both bank depths.

`make signoff` rebuilds the macro from a clean checkout to GDS and runs the
whole sign-off and the project's own checks (loop report, hold report by
class, floorplan check, view check, four-state and scan shift simulations).
It then builds and signs off the patched level of release 1.1 (`make
eco-signoff`): the patched sources, their synthesis, the ECO of the routed
database, the views, the patched testbench on both RTLs and the same own
checks, in `build/eco1/`. Then it builds and signs off the dense macro of
release 1.2 (`make dense-signoff`) from the patched RTL in `build/dense/`,
with the same own checks, then the low-power macro of release 1.3 (`make
lp-signoff`) in `build/lp/`, with the same own checks and its power estimate,
idle power, SRAM access energy and lockstep run, then the 160 MHz macro of
release 1.4 (`make fast-signoff`) in `build/fast/`, with the same checks at
6.25 ns and its reset report, then the scratchpad derivative of release
1.5 (`make sp512-signoff`) in `build/sp512/`, with the same checks, its reset
report and the check that its sign-off adds the counted SRAM access power,
then the power revision of release 1.6 (`make fastb-signoff`) in
`build/fastb/`, with the checks of the 160 MHz macro, the comparison of its
pins and model arcs with release 1.4's and its SRAM count, and last the
tall derivative of release 1.7 (`make tall-signoff`) in `build/tall/`, with
the same checks, the floorplan self-tests of its mirrored placement and the
comparison of its model arcs with release 1.6's. The fill margin runs with
its aims among the own checks of releases 1.4 to 1.7.
Each level's own checks run before the next level. `make` alone builds every result from committed files into `build/`,
and `make views` writes the hand-off views described in
`doc/integration.rst`.

The sign-off command `signoff` must be installed, and only its SIGNOFF PASS
counts as signed off. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, as frozen for release 1.0 |
| `eco/` | patches of the RTL and the testbench for release 1.1 |
| `lp/` | patch of the 1.1 RTL for the low-power macro of release 1.3, whose RTL the 160 MHz macro of release 1.4 takes |
| `sp512/` | patches of the 1.3 RTL and testbench for the scratchpad derivative of release 1.5, its new tests and vectors (`sp512/cases/`) |
| `tb/` | self-checking testbench, the four-state and scan benches, and the project's power, idle and lockstep benches |
| `model/` | reference model, assembler, FIR kernel, vector generator |
| `tests/` | model tests and generated vectors (`tests/cases/`) |
| `constraints/` | SDC of both modes, the layout's SDC of the patched levels, and the 160 MHz level's files that set its period |
| `flow/`, `scripts/` | layout stages, settings (`flow/settings.tcl`, `flow/dense.tcl`, `flow/lp.tcl`, `flow/fast.tcl`, `flow/sp512.tcl`, `flow/fast_b.tcl`, `flow/tall.tcl`, trials in `flow/trials/`) and checks |
| `signoff/` | sign-off configurations of the eight levels and locked limits |
| `views/` | committed abstract, timing models and manifest (1.1; 1.0 in `views/1.0/`, the dense macro of 1.2 in `views/1.2/`, the low-power macro of 1.3 in `views/1.3/`, the 160 MHz macro of 1.4 in `views/1.4/`, the scratchpad derivative of 1.5 in `views/1.5/`, the power revision of 1.6 in `views/1.6/`, the tall derivative of 1.7 in `views/1.7/`) |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, tool notes |
