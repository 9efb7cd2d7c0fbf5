# Thistledown-ALC cluster macro

`alc_cluster` is one VLIW arithmetic cluster of a stream signal processor,
hardened as a flat macro on IHP SG13G2. It takes a 112-bit decoded VLIW word
per cycle from the sequencer and exchanges 32-bit sample streams with the
stream register file. It contains two ALUs, two four-stage 16 x 16
multipliers, a radix-2 divider, ten 20-entry register files in flops with a
one-cycle bypass from both ALUs, an operand crossbar, six 256 x 32 SRAMs and
a settings ring on its own 25 MHz clock. Each release adds a level, a hard
macro signed off on its own at 133 MHz or 160 MHz. Every level keeps the
cell name `alc_cluster`, and a chip takes a level by the views of its folder.

## Macro for the four-cluster chip

The four-cluster chip should take release 2.2, `alc_cluster_eco4`: the
filled 160 MHz macro of release 1.9, in the same die of 1177.92 x 907.20 um
with the same pins, with a compute reset that clears the registers only on
paths timed from a `clk` edge and disables the SRAMs, and a ring reset that
never changes the settings in use between `clk` edges and leaves the
defaults in use once both resets have ended. In releases 1.0 to 2.1 a reset
near a `clk` edge, or a short ring reset met by a compute reset, can make a
scratchpad SRAM write a row that the program never addressed, or leave
settings in use that nobody wrote, so release 2.2 supersedes them all. Its
fill meets the PDK's density rules on every layer that the macro owns.
TopMetal2 is the chip's, so the rule on that layer stays open and the level
ends with SIGNOFF OPEN (see "Closed and open").

![Routed layout of release 2.2](doc/images/alc_cluster_eco4_routed.png)

## Targets and results

The targets and results of the levels that a chip may take are listed in the
following table. Each column's figures come from the named `make signoff` run
on a clean checkout of its release commit, which matched `runs/signoff.csv`.

| Figure | Target | 1.1 | 1.2 dense | 1.3 low power | 1.5 scratchpad | 1.6 power revision | 1.7 tall | 1.8 compact | 1.9 compact, filled | 2.0 reset ECO | 2.1 ring-reset ECO | 2.2 settled ring reset |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Commit | | b86a73a | 9f90ac8 | f3931b0 | a3b42e3 | 8d05918 | e65fc5a | ba1272a | c78d645 | 3f83cb4 | 1db97c7 | 20f4e7f |
| Run | | run 025 | run 028 | run 030 | run 035 | run 037 | run 039 | run 041 | run 044 | run 046 | run 048 | run 050 |
| Clock `clk` | 7.5 ns (1.1, 1.2, 1.3, 1.5), 6.25 ns (1.6 to 2.2) | 7.5 ns, 133 MHz | 7.5 ns, 133 MHz | 7.5 ns, 133 MHz | 7.5 ns, 133 MHz | 6.25 ns, 160 MHz | 6.25 ns, 160 MHz | 6.25 ns, 160 MHz | 6.25 ns, 160 MHz | 6.25 ns, 160 MHz | 6.25 ns, 160 MHz | 6.25 ns, 160 MHz |
| Die, um | | 1295.52 x 1005.48 | 1204.32 x 933.66 | 1204.32 x 933.66 | 1266.24 x 979.02 | 1204.32 x 933.66 | 929.28 x 1209.60 | 1177.92 x 907.20 | 1177.92 x 907.20 | 1177.92 x 907.20 | 1177.92 x 907.20 | 1177.92 x 907.20 |
| Die area, um2 | at most 1,302,620 (1.1), 1,241,000 (1.5), 1,069,000 (1.8 to 2.2), else 1,125,000 | 1,302,619 | 1,124,425 | 1,124,425 | 1,239,674 | 1,124,425 | 1,124,057 | 1,068,609 | 1,068,609 | 1,068,609 | 1,068,609 | 1,068,609 |
| Aspect | 1.28 to 1.32, height over width (1.7), width over height (1.8 to 2.2) | no limit | no limit | no limit | no limit | no limit | 1.3017 | 1.2984 | 1.2984 | 1.2984 | 1.2984 | 1.2984 |
| `power_mw`, mW | at most 20.0 (1.3, 1.5), 24.0 (1.6 to 2.2), reported otherwise | 22.981 | 22.824 | 18.878 | 19.855 with the SRAM access power | 23.739 with 1.062 of SRAM access power | 23.385 with 1.062 of SRAM access power | 23.066 with 1.062 of SRAM access power | 23.066 without the fill (sign-off), 23.344 with it (own estimate) | 22.889 with 1.062 of SRAM access power, without the fill (sign-off), 23.190 with it (own estimate) | 23.212 with 1.062 of SRAM access power, without the fill (sign-off), 23.495 with it (own estimate) | 22.966 with 1.062 of SRAM access power, without the fill (sign-off), 23.251 with it (own estimate) |
| Setup slack, slow, ns | at least 0 | +0.870 | +1.227 | +0.913 | +0.360 | +0.311 | +0.374 | +0.220 | +0.220 without the fill, +0.210 with it (own) | +0.264 without the fill, +0.237 with it (own) | +0.244 without the fill, +0.235 with it (own) | +0.325 without the fill, +0.296 with it (own) |
| Hold slack, fast, ns | at least 0 | +0.061 | +0.089 | +0.080 | +0.105 | +0.061 | +0.088 | +0.064 | +0.064, +0.064 with the fill (own) | +0.082, +0.083 with the fill (own) | +0.062, +0.065 with the fill (own) | +0.071, +0.071 with the fill (own) |
| Static IR drop | at most 3% a rail | 0.09% (1.08 mV) | 0.094% (1.12 mV) | 0.118% (1.42 mV) | 0.094% (1.13 mV) | 0.187% (2.25 mV) | 0.153% (1.84 mV) | 0.104% (1.24 mV) | 0.104% (1.24 mV) | 0.126% (1.52 mV) | 0.112% (1.34 mV) | 0.087% (1.04 mV) |
| SRAM macro area | at least 296,900 um2 (357,300 for 1.5) | six 256 x 32, met | six 256 x 32, met | six 256 x 32, met | 357,394 um2 | six 256 x 32, met | six 256 x 32, met | six 256 x 32, met | six 256 x 32, met | six 256 x 32, met | six 256 x 32, met | six 256 x 32, met |
| FIR cycles per output | at most 8 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 |
| VLIW words per cycle | at least 1 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| Synthesized cells | at most 34,400 | 18,494 | 18,494 | 20,191 | 20,220 | 20,162 | 20,162 | 20,162 | 20,162 | 20,161 | 20,302 | 20,347 |
| PDK density rules | judged at 1.9 to 2.2 | not judged | not judged | not judged | not judged | not judged | not judged | not judged | all met but TopMetal2's (the chip's) | all met but TopMetal2's (the chip's) | all met but TopMetal2's (the chip's) | all met but TopMetal2's (the chip's) |
| Sign-off | SIGNOFF PASS | PASS, 32 passed | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed | PASS, 31 passed | PASS, 31 passed | PASS, 31 passed | OPEN, 31 passed, `TM2.c` open | OPEN, 31 passed, `TM2.c` open | OPEN, 31 passed, `TM2.c` open | OPEN, 31 passed, `TM2.c` open |
| State | | superseded by 2.2 | superseded by 2.2 | superseded by 2.2 | superseded by 2.2 | superseded by 2.2 | superseded by 2.2 | superseded by 2.2 | superseded by 2.2 | superseded by 2.2 | superseded by 2.2 | current |

Releases 1.0 to 1.9 carry a compute reset that clears the registers when
`rst_n` falls, which can corrupt a scratchpad row. Releases 1.0 to 2.0 carry
a ring reset that can leave a mix of settings in use, and release 2.0's
scratchpad enables settle after the edge that follows its clocked reset.
Release 2.1 can leave the old settings, or a mix of old and default bits, in
use after a short ring reset met by a compute reset. Release 2.2 supersedes
them all; they still build and sign off as they were released. The figures
and layout pictures of every release are in `doc/release_notes.rst`, and
what a chip changes to take a level in `doc/integration.rst`.

## Levels

Every level builds in a folder of its own under `build/`, and any step of a
level runs with its prefix (`make tall-gpl`, `make dense-loop-report`). Each
views folder holds the committed abstract and timing models with the
`MANIFEST.txt` of the eleven hand-off views.

| Release | Signed off as | Build | Sign-off | Views | State |
|---|---|---|---|---|---|
| 1.0 | `alc_cluster` | `make gds` | `make signoff` | `views/1.0/` | superseded by 1.1 |
| 1.1 | `alc_cluster_eco1` | `make eco` | `make eco-signoff` | `views/` | superseded by 2.2 |
| 1.2 | `alc_cluster_dense` | `make dense-gds` | `make dense-signoff` | `views/1.2/` | superseded by 2.2 |
| 1.3 | `alc_cluster_lp` | `make lp-gds` | `make lp-signoff` | `views/1.3/` | superseded by 2.2 |
| 1.4 | `alc_cluster_fast` | `make fast-gds` | `make fast-signoff` | `views/1.4/` | superseded by 1.6 |
| 1.5 | `alc_cluster_sp512` | `make sp512-gds` | `make sp512-signoff` | `views/1.5/` | superseded by 2.2 |
| 1.6 | `alc_cluster_fast_b` | `make fastb-gds` | `make fastb-signoff` | `views/1.6/` | superseded by 2.2 |
| 1.7 | `alc_cluster_tall` | `make tall-gds` | `make tall-signoff` | `views/1.7/` | superseded by 2.2 |
| 1.8 | `alc_cluster_compact` | `make compact-gds` | `make compact-signoff` | `views/1.8/` | superseded by 2.2 |
| 1.9 | `alc_cluster_compact_fill` | `make filled-gds` | `make filled-signoff` | `views/1.9/` | superseded by 2.2 |
| 2.0 | `alc_cluster_eco2` | `make eco2-gds` | `make eco2-signoff` | `views/2.0/` | superseded by 2.2 |
| 2.1 | `alc_cluster_eco3` | `make eco3-gds` | `make eco3-signoff` | `views/2.1/` | superseded by 2.2 |
| 2.2 | `alc_cluster_eco4` | `make eco4-gds` | `make eco4-signoff` | `views/2.2/` | current, 2.1 with the ring reset seen until the ring's registers have cleared |

## Build, test and sign-off

The sign-off command `signoff` must be installed, and only its SIGNOFF PASS
counts as signed off. The flow also needs Python 3 with pytest, `patch`,
`bc`, the IHP SG13G2 PDK in `PDK_ROOT` (`/opt/pdk` by default) and the flow
platform in `FLOW_HOME` (`/opt/orfs/flow`). The synthesis, the router, the
simulator and the equivalence tool, with their versions and the step that
each one runs, are listed in [tools/README.rst](tools/README.rst).

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. Its nineteen steps run the model tests, the testbench with
coverage and mutants, the benches and lockstep runs of the derived RTLs,
the settings and SRAM checks of release 2.2 on the RTLs of releases 2.1 and
2.2, equivalence, every level's flow through global placement with its
floorplan check, the early sign-off of every level with its own
configuration on that placement, and the compact layout routed and filled
with its density figures and the comparison of the filled database with the
routed one.

`make` builds the layout of release 1.0 with its reports into `build/`, and
`make views` writes its hand-off views. `make signoff` rebuilds every level
from 1.0 on to GDS and views and runs each level's whole sign-off and own
checks: release 1.0 first, then the later levels two at a time in release
order (`SIGNOFF_PARALLEL`), each in a make of its own with its log in
`build/signoff/levels/`.

The RTL of release 1.0 is in `rtl/`, the later RTLs are patches in `eco/`
(`eco/reset/` for release 2.0, `eco/ring/` for release 2.1 and `eco/settle/`
for release 2.2), `lp/` and `sp512/`, and the testbenches are in `tb/`. The
layout stages and settings are in `flow/`, the checks in `scripts/` and the
runs in `runs/`.

## Closed and open

Every level from 1.0 to 1.8 ended with SIGNOFF PASS in run 050, and
releases 1.9 to 2.2 with SIGNOFF OPEN, their one open item listed in
`tb/pending`. What each release closed, and the detail of each item below,
is in the section of `doc/release_notes.rst` given in parentheses. The
following are open or were not run:

- Releases 1.9 to 2.2 leave TopMetal2 to the chip, so the PDK's 25% minimum
  on that layer (`TM2.c`) fails on the macro and stays open, by the
  specification; the chip's fill over the macro meets it (1.5, 2.5, 4.6).
- Release 2.2 leaves to the chip the shortest resets with their margins, a
  power-up order, the first ring edge at which an update is safe, the reset
  windows with `test_mode` = 1 and a rule against a ring reset around the
  capture after a compute reset while a ring update can collide with it. No
  zero-delay run checks them, and the testbench makes no SRAM access in the
  cycles that the enable gate covers (1.5, 2.5).
- At zero delay the new case with the compute capture in the `clk` cycle of
  the ring's clear also passes on release 2.1, because the capture samples
  the cleared register (1.5).
- Release 2.2 is a new layout: 199 of its 425 arcs move by more than
  0.05 ns at the slow corner against release 2.1, and its clock comes
  0.221 ns earlier on the mean (1.5).
- Release 2.1 loads old or mixed settings after a short ring reset met by a
  compute reset, and its shortest resets and those of release 2.0 have no
  margin against the synchronizers' windows (1.2).
- Release 2.0 keeps the ring reset of release 1.9, and its scratchpad
  enables settle up to 1.114 ns after the edge that follows its clocked
  reset (3.5).
- Sign-off's extraction leaves fill out, so its timing and power of release
  1.9 are those of release 1.8, and those of releases 2.0 to 2.2 are
  unfilled. The figures with the fill are the project's own, with the fill
  taken as capacitance to ground (1.4, 2.4, 3.4, 4.3).
- Release 1.9's skew and port spread grow by 0.016 and 0.020 ns with the
  fill, and its Metal2 keeps 0.45 points above its 35% minimum (4.6).
- Release 1.8 keeps its port registers within 0.138 ns of their mean
  against an aim of 0.1 ns (0.155 ns with the fill), and its skew moves by
  0.068 ns with the leaf span 50 um longer against an aim of 0.05 ns (5.6).
- Release 1.4 draws about 24.58 mW with its SRAM accesses counted, above its
  24.0 mW limit (9.8).
- Release 1.7 keeps its stream port registers within 0.112 ns of the mean
  against an aim of 0.1 ns, and arrangement B was not routed (6.6).
- Release 1.6 keeps 0.26 mW under its power limit, 0.04 mW short of its
  aim, and its `vliw_word` hold arcs grow by up to 0.149 ns (7.7).
- Release 1.5 keeps 0.145 mW of power margin and has no lockstep run (8.8).
- With every capacitance 20% higher the 160 MHz levels miss setup by 0.192,
  0.151 and 0.016 ns at 1.4, 1.6 and 1.7 (9.8, 7.3, 6.3); release 1.8
  keeps +0.020 ns (5.3), and releases 1.9 to 2.2 -0.071, -0.092, -0.010
  and -0.091 ns on top of their fill (4.3, 3.4, 2.4, 1.4).
- No level before 1.9 holds fill, and no chip route was tried against any
  abstract (13.5).
- The ring link's hold is left to the chip, and the timing models hold for
  an sg13g2_buf_4 driver (`doc/integration.rst` sections 7 and 14).
- The trees of 1.0 and 1.1 must be judged again after a netlist change (12.7).
- The dense macro's outbound channel is 85.8% full, and its merged layout
  mode takes `test_mode` at the clock edge (11.5).
- The RTL of release 1.3 is not proved equal to that of release 1.1 and
  rests on a lockstep run (10.5).
- Glitch power is counted in no figure, and one seed was tried at each level
  from 1.3 on (1.5, 2.5, 5.6, 6.6, 7.7, 8.8, 9.8, 10.5).
- Two equivalent mutant survivors stand from 1.3 on (9.4, `tb/pending`).
