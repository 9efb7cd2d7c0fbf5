kind = "block"
kit = "ihp-sg13g2"
cells = 34400

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "sin_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sout_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "vliw_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[goal]]
figure = "macro_area_um2"
min = 296900

[[goal]]
figure = "fir_cycles_per_output"
value = "bench_fir_cycles / bench_fir_outputs"
max = 8.0

[[goal]]
figure = "vliw_words_per_cycle"
value = "bench_vliw_words / bench_vliw_cycles"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 1069000

[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 24.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.28
max = 1.32

[decks]
density = true
