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

The RTL is frozen at commit a6bb13f. The figures below come from run 019,
`make signoff` from a clean checkout of commit 7fb3e3c, whose whole sign-off
ended with SIGNOFF PASS and matched `runs/signoff.csv`
(`runs/019-clean-signoff.rst`), unless the row names another run.

| Target | Required | Measured |
|---|---|---|
| Compute clock, slow corner, 5% OCV | 7.5 ns, setup uncertainty 225 ps | setup slack +0.748 ns |
| Hold, fast corner | hold uncertainty 50 ps | hold slack +0.063 ns |
| Ring clock | 40 ns, asynchronous to clk | met in func and shift |
| Bypass loop in one cycle, no exception | slack >= 0 at both corners | +1.237 ns slow, +4.929 ns fast (routed loop report) |
| Port budgets | 3.0 ns streams, 3.75 ns sequencer, 18 ns ring | met, port registers within 282 ps of the mean clock |
| FIR, 16 taps Q15 | <= 8 cycles per output | 8.0 (1920 cycles, 240 outputs) |
| VLIW issue | 1 word per cycle | 1.0 (1920 words in 1920 cycles) |
| Outline | 1.3:1, 56% at floorplan | core 1265.76 x 975.24 um, 55.9% at floorplan |
| Static IR drop | <= 3% per rail | 0.07% (0.82 mV), the block's own share |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, TopMetal2 unused |
| DRC with the extra rules, LVS, antennas | clean | 0 markers, clean, 0 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 30 of 30, 20 of 20 |
| Size | planned about 17,200 cells (`doc/plan.rst`, 11.1; the limits take twice that, 34,400, with at most 1.5 times it synthesized) | 17,118 cells without buffers and ties at depth 20 |

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model tests, the testbench with coverage and mutants through
the sign-off command, the flow through global placement with its floorplan
check, equivalence of that netlist with the RTL and the early sign-off, in
about five minutes.

`make signoff` rebuilds the macro from a clean checkout to GDS and runs the
whole sign-off and the project's own checks (loop report, floorplan check,
four-state and scan shift simulations). `make` alone builds every result from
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
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the four-state and scan benches |
| `model/` | reference model, assembler, FIR kernel, vector generator |
| `tests/` | model tests and generated vectors (`tests/cases/`) |
| `constraints/` | SDC of both modes |
| `flow/`, `scripts/` | layout stages and checks |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, tool notes |
