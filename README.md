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

## Release 1.2

Release 1.2 is commit 9f90ac8 (tag `v1.2` where the repository keeps tags;
the documents name the commit in any case). It adds a second hard macro of
the release 1.1 logic, signed off as `alc_cluster_dense`: the same RTL,
ports and pin order in a die 13.7% smaller, laid out at 65% starting
utilization (`doc/plan.rst`, section 14; settings in `flow/dense.tcl`). The
chip places either macro, since both keep the cell name `alc_cluster`.
Releases 1.0 and 1.1 are unchanged: the RTL of release 1.0 stays in `rtl/`
(frozen at commit a6bb13f), the 1.1 fix and its tests are patches in `eco/`,
and their layouts rebuild byte for byte. The views of the dense macro are in
`views/1.2/`, those of release 1.1 in `views/` and those of release 1.0 in
`views/1.0/`, each with its `MANIFEST.txt`.

The figures below come from run 028, `make signoff` from a clean checkout of
commit 9f90ac8, which rebuilt all three levels and ended with SIGNOFF PASS
for each (`runs/028-release-1.2-signoff.rst`): release 1.0 and the 1.1 ECO
level with their figures unchanged against `runs/signoff.csv`, then the dense
macro against its own recorded figures (`runs/027-dense-floorplan.rst`).
Release notes are in `doc/release_notes.rst`, and the chip team's notes in
`doc/integration.rst` (section 16 for the dense macro). The skew at three
leaf spans comes from run 027. Later commits change only documents, run
records, tool notes and trial settings.

| Target | Required | Release 1.1 | Release 1.2, dense |
|---|---|---|---|
| Die | at most 1,302,620 um2 (1.1), at most 1,125,000 um2 (dense) | 1295.52 x 1005.48 um, 1,302,619 um2 | 1204.32 x 933.66 um, 1,124,425 um2 |
| Starting utilization | 56% (1.1), 65% (dense), aspect 1.3:1 | 55.9% | 65.2% |
| Compute clock, slow corner, 5% OCV | 7.5 ns, setup uncertainty 225 ps | setup slack +0.870 ns | +1.227 ns |
| Hold, fast corner | hold uncertainty 50 ps | hold slack +0.061 ns | +0.089 ns |
| Ring clock | 40 ns, asynchronous to clk | met in func and shift | met in func and shift |
| Bypass loop in one cycle, no exception | slack >= 0 at both corners | +1.165 ns slow, +4.919 ns fast | +1.442 ns slow, +4.985 ns fast |
| Port budgets | 3.0 ns streams, 3.75 ns sequencer, 18 ns ring | met, port registers within 0.069 ns of the mean | met, within 0.084 ns |
| Clock tree | clock slew <= 150 ps, port registers within 0.5 ns | 67 ps, skew 0.148 ns, 996 buffers | 69 ps, skew 0.212 ns, 967 buffers |
| Skew at leaf spans 200, 250, 300 um | moves by less than 0.05 ns (dense) | not run | 0.165, 0.212, 0.185 ns (0.047 ns) |
| FIR, 16 taps Q15 | <= 8 cycles per output | 8.0 (1920 cycles, 240 outputs) | 8.0 |
| VLIW issue | 1 word per cycle | 1.0 (1920 words in 1920 cycles) | 1.0 |
| Static IR drop | <= 3% per rail | 0.09% (1.08 mV) | 0.094% (1.12 mV) |
| Power, sustained FIR workload | reported | 22.98 mW (clock 5.23, registers 12.96, logic 4.66, SRAMs 0.13) | 22.82 mW (4.92, 13.01, 4.77, 0.13) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, TopMetal2 unused | as required |
| DRC with the extra rules, LVS, antennas | clean | 0 markers, clean, 0 | 0 markers, clean, 0 |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 caught, 0 surviving (table below) | 30 of 30 and 20 of 20 caught, 0 surviving |
| Ring reset with `test_mode` = 1 | defaults from the 1st `clk` edge after `rst_ring_n` rises | run `testmode` passes (fails on the 1.0 RTL) | same RTL and bench |
| ECO on the 1.0 layout (1.1) | metal-only, trees, pins and placement kept | 0 cells added, removed, resized or moved, 2 nets rerouted | not applicable |
| Size | planned about 17,200 cells (`doc/plan.rst`, 11.1; the limits take 34,400, with at most 1.5 times it synthesized) | 17,072 cells without buffers and ties (patched RTL) | 17,072 |

The mutant figures of run 028 are listed in the following table as caught,
proved equivalent and surviving.

| Level | All modules (30) | Control logic (20) |
|---|---|---|
| Release 1.0 | 30, 1, 0 | 20, 2, 0 |
| Release 1.1 ECO level | 30, 1, 0 | 20, 2, 0 |
| Release 1.2, dense | 30, 1, 0 | 20, 2, 0 |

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

- Metal density: neither macro holds fill, and the PDK's minimum density
  rules fail on every metal layer (`make density`). The chip's fill step must
  fill the macro's area; release 1.1 keeps about 0.36 ns of setup slack with
  every capacitance 20% higher (`make fill-margin`, not run on the dense
  macro).
- No chip route was tried against either LEF abstract.
- The hold of the ring link between clusters is left to the chip
  (`doc/integration.rst` section 7).
- The timing models hold for an sg13g2_buf_4 driver on every input.
- The released trees of 1.0 and 1.1 keep their SRAM tap rule, which hangs
  `u_ibuf0` on an sg13g2_buf_2 tap, so their skew must be judged again after
  any netlist change.
- In the dense macro the skew of the chosen span (0.212 ns) is the largest
  of the three spans, and its outbound SRAM channel is 85.8% full; both
  passed sign-off.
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
that netlist with the RTL, the early sign-off, and the dense macro's flow
through global placement with its floorplan check, in about five minutes.

`make signoff` rebuilds the macro from a clean checkout to GDS and runs the
whole sign-off and the project's own checks (loop report, hold report by
class, floorplan check, view check, four-state and scan shift simulations).
It then builds and signs off the patched level of release 1.1 (`make
eco-signoff`): the patched sources, their synthesis, the ECO of the routed
database, the views, the patched testbench on both RTLs and the same own
checks, in `build/eco1/`. Then it builds and signs off the dense macro of
release 1.2 (`make dense-signoff`) from the patched RTL in `build/dense/`,
with the same own checks. `make` alone builds every result from
committed files into `build/`, and `make views` writes the hand-off views
described in `doc/integration.rst`.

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
| `tb/` | self-checking testbench and the four-state and scan benches |
| `model/` | reference model, assembler, FIR kernel, vector generator |
| `tests/` | model tests and generated vectors (`tests/cases/`) |
| `constraints/` | SDC of both modes |
| `flow/`, `scripts/` | layout stages, settings (`flow/settings.tcl`, `flow/dense.tcl`, trials in `flow/trials/`) and checks |
| `signoff/` | sign-off configurations of the three levels and locked limits |
| `views/` | committed abstract, timing models and manifest (1.1; 1.0 in `views/1.0/`, the dense macro of 1.2 in `views/1.2/`) |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, tool notes |
