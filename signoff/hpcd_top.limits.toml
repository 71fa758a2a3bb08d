kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["out_*"]
load_ff = 8.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_frame_interval_cycles"
max = 128

[[goal]]
figure = "bench_word_latency_cycles"
max = 270

[[goal]]
figure = "die_area_um2"
max = 61500
