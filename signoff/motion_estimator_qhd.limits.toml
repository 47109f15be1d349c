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
period_ns = 6.667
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
input_ns = [0.0, 4.333]
output_ns = [0.0, 4.333]
against = "pin"

[[timing.port]]
name = "ref_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.333]
output_ns = [0.0, 4.333]
against = "pin"

[[timing.port]]
name = "pix_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "vec_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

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
value = "1000.0 / period_ns / bench_cycles_per_block"
min = 3.12

[[goal]]
figure = "die_area_um2"
max = 7657800.0

[[goal]]
figure = "qhd_frames_per_s"
value = "1000000000.0 / period_ns / (180.0 * bench_qhd_row_cycles)"
min = 50.0
