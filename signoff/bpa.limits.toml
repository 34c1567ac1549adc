kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "report_interval_slack_cycles"
value = "256 / bench_lanes + 8 - bench_report_interval_cycles"
min = 0

[[goal]]
figure = "bench_ingest_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_report_latency_cycles"
max = 20

# Outline from the frozen synthesis at 54% starting utilization, twice as
# wide as tall: die 304.560 x 152.280 um.
[[goal]]
figure = "die_area_um2"
min = 46378
max = 46379
