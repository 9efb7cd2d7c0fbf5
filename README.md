# Thistledown-ALC cluster macro

`alc_cluster` is one VLIW arithmetic cluster of a stream signal processor,
hardened as a flat macro on IHP SG13G2 for a 133 MHz compute clock. It takes a
112-bit decoded VLIW word per cycle from the sequencer and exchanges 32-bit
sample streams with the stream register file. It contains two ALUs, two
four-stage 16 x 16 multipliers, a radix-2 divider, ten 20-entry register files
in flops with a one-cycle bypass from both ALUs, an operand crossbar, six
256 x 32 SRAMs (inbound and outbound ping-pong buffers and a two-bank
scratchpad) and a settings ring on its own 25 MHz clock.

![Routed layout](doc/images/alc_cluster_routed.png)

## Release 1.1

Release 1.1 is commit b86a73a (tag `v1.1`). It is release 1.0 with one
functional ECO: with `test_mode` = 1 a ring reset alone now makes the compute
side take the default settings at the first `clk` edge after `rst_ring_n`
rises (`doc/plan.rst`, sections 10.2 and 13.1). The RTL of release 1.0 stays
in `rtl/` (frozen at commit a6bb13f), and the fix and its tests are patches
in `eco/`. The change was made in the routed 1.0 database by a scripted stage
(`make eco`): one input pin moves to an existing net, no cell is added, moved
or resized, and two nets are routed again. The views of release 1.1 are in
`views/` (`views/MANIFEST.txt`) and those of release 1.0 in `views/1.0/`.

The figures below come from run 025, `make signoff` from a clean checkout of
commit b86a73a, which rebuilt both levels and ended with SIGNOFF PASS for
each (`runs/025-release-1.1-signoff.rst`): release 1.0 with its figures
unchanged against `runs/signoff.csv`, and the patched level
`signoff/alc_cluster_eco1.toml` against its frozen 1.0 layout
(`runs/024-eco1-ring-reset.rst`). Release notes are in
`doc/release_notes.rst`, and the chip team's notes in `doc/integration.rst`.
Later commits change only documents and run records. The tags `v1.0` and
`v1.1` mark the release commits where the repository keeps tags, and the
documents name the commits in any case.

| Target | Required | Measured |
|---|---|---|
| Ring reset with `test_mode` = 1 | defaults in use from the 1st `clk` edge after `rst_ring_n` rises | run `testmode` passes; it fails on the 1.0 RTL |
| ECO on the 1.0 layout | metal-only, trees, pins and placement kept | 0 cells added, removed, resized or moved, 2 nets rerouted, frozen check passed |
| Compute clock, slow corner, 5% OCV | 7.5 ns, setup uncertainty 225 ps | setup slack +0.870 ns |
| Hold, fast corner | hold uncertainty 50 ps | hold slack +0.061 ns |
| Ring clock | 40 ns, asynchronous to clk | met in func and shift |
| Bypass loop in one cycle, no exception | slack >= 0 at both corners | +1.165 ns slow, +4.919 ns fast (routed loop report) |
| Port budgets | 3.0 ns streams, 3.75 ns sequencer, 18 ns ring | met, port registers within 0.069 ns of the mean clock |
| Clock tree | clock slew <= 150 ps, port registers within 0.5 ns | 67 ps, skew 0.148 ns, 996 buffers |
| FIR, 16 taps Q15 | <= 8 cycles per output | 8.0 (1920 cycles, 240 outputs) |
| VLIW issue | 1 word per cycle | 1.0 (1920 words in 1920 cycles) |
| Outline | 1.3:1, 56% at floorplan, die at most 1,302,620 um2 | die 1295.52 x 1005.48 um (1,302,619 um2), 55.9% at floorplan |
| Static IR drop | <= 3% per rail | 0.09% (1.08 mV), the block's own share |
| Power, sustained FIR workload | reported | 22.98 mW (clock network 5.23, registers 12.96, logic 4.66, SRAMs 0.13) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, TopMetal2 unused |
| DRC with the extra rules, LVS, antennas | clean | 0 markers, clean, 0 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 30 of 30, 20 of 20 (patched RTL and testbench) |
| Size | planned about 17,200 cells (`doc/plan.rst`, 11.1; the limits take twice that, 34,400, with at most 1.5 times it synthesized) | 17,118 cells without buffers and ties at depth 20 (release 1.0 synthesis; the patched RTL synthesizes to 17,072) |

### Closed and open

Closed in release 1.1: the ring reset with `test_mode` = 1, found in release
1.0 and now covered by the testbench run `testmode`, which fails on the 1.0
RTL and passes on the patched one.

Closed in release 1.0: the frozen outline as a goal, clock trees by plan
(skew 0.363 to 0.148 ns, port registers 0.282 to 0.069 ns, 1,968 to 996
buffers), hold by class with a margin for port registers, a post-route ECO
stage (`runs/020-eco-stage.rst`), power on the sustained workload, the grid
derived in the specification, timing models that are never optimistic
(`make check-views`, 425 arcs a corner), metal density measured and the view
manifest.

No sign-off item is pending at either level. The following are open or were
not run:

- Metal density: the macro holds no fill, and the PDK's minimum density rules
  fail on every metal layer (`make density`). The chip's fill step must fill
  the macro's area, and the macro keeps about 0.36 ns of setup slack with
  every capacitance 20% higher (`make fill-margin`).
- No chip route was tried against the LEF abstract.
- The hold of the ring link between clusters is left to the chip (allowed
  skew 0.50 ns at the fast corner, `doc/integration.rst` section 7).
- The timing models hold for an sg13g2_buf_4 driver on every input.
- The clock skew moved between 0.148 and 0.357 ns with neighbouring tree
  settings, so the ECO kept both trees as built.
- In the layout's own merged mode the patched level takes `test_mode` at the
  clock edge (`constraints/alc_cluster_eco1.sdc`), because the fix puts that
  static pin in front of the flag registers. Sign-off times func and shift
  with the constraints of release 1.0.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model tests, the testbench with coverage and mutants through
the sign-off command, the patched testbench of release 1.1 on the patched RTL,
the flow through global placement with its floorplan check, equivalence of
that netlist with the RTL and the early sign-off, in about five minutes.

`make signoff` rebuilds the macro from a clean checkout to GDS and runs the
whole sign-off and the project's own checks (loop report, hold report by
class, floorplan check, view check, four-state and scan shift simulations).
It then builds and signs off the patched level of release 1.1 (`make
eco-signoff`): the patched sources, their synthesis, the ECO of the routed
database, the views, the patched testbench on both RTLs and the same own
checks, in `build/eco1/`. `make` alone builds every result from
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
| `flow/`, `scripts/` | layout stages and checks |
| `signoff/` | sign-off configurations of both levels and locked limits |
| `views/` | committed abstract, timing models and manifest (1.1; 1.0 in `views/1.0/`) |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, tool notes |
