kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "ref_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.73]
output_ns = [0.0, 4.73]
against = "pin"

[[timing.port]]
name = "ref_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.73]
output_ns = [0.0, 4.73]
against = "pin"

[[timing.port]]
name = "pix_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.27]
output_ns = [0.0, 3.27]

[[timing.port]]
name = "vec_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.64]
output_ns = [0.0, 3.64]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]

[[goal]]
figure = "blocks_per_us"
value = "137.5 / bench_cycles_per_block"
min = 2.864

[[goal]]
figure = "die_area_um2"
max = 7657800.0

[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 107.6
