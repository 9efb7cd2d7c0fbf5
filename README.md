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

## Targets and results

The figures below come from the whole sign-off run `full2` on commit 98dee52
(`signoff run signoff/alc_cluster.toml`, verdict SIGNOFF PASS), unless the
row says otherwise.

| Target | Required | Measured |
|---|---|---|
| Compute clock, slow corner with 5% OCV | 7.5 ns, setup uncertainty 225 ps | setup slack +0.702 ns |
| Hold, fast corner | hold uncertainty 50 ps | hold slack +0.039 ns |
| Ring clock | 40 ns, asynchronous | met (shift and func) |
| Bypass loop, one cycle, no exception | slack >= 0 at both corners | see `runs/` (loop report) |
| FIR, 16 taps Q15 | <= 8 cycles per output | 8.0 (1920 cycles, 240 outputs) |
| VLIW issue | 1 word per cycle | 1.0 (1920 words in 1920 cycles) |
| Outline | 1.3:1, 56% at floorplan | core 1265.76 x 975.24 um (1.30:1) |
| Static IR drop | <= 3% per rail | 0.06% (block share, typical corner) |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, TopMetal2 unused |
| DRC, LVS, antennas | clean | 0, clean, 0 |
| Size | about 31,000 cells (estimate) | 18,309 synthesized cells at depth 20 |

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model tests, the testbench with coverage and mutants through
the sign-off command, the flow through global placement with its floorplan
check, equivalence of that netlist with the RTL and the early sign-off.

`make signoff` rebuilds the macro from a clean checkout to GDS and runs the
whole sign-off and the project's own checks. `make` alone builds every result
from committed files into `build/`.

The sign-off command `signoff` must be installed, and only its SIGNOFF PASS
counts as signed off. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the four-state and scan benches |
| `model/` | reference model, assembler, FIR kernel, vector generator |
| `tests/` | model tests and generated vectors (`tests/cases/`) |
| `constraints/` | SDC of both modes |
| `flow/`, `scripts/` | layout stages and checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, tool notes |
