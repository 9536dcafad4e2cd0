kind = "block"
kit = "asap7"
cells = 100000                  # twice the estimate of 50,000 placed instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]                         # macro power assumed for the drop analysis
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_2048x39 = 5.0

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.290]
output_ns = [0.0, 1.290]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one event per cycle with two formatter lanes, half that with one
[[goal]]
figure = "event_rate_margin"
value = "bench_events_per_kcycle - 500 * bench_lanes"
min = 0

[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline at RTL freeze: 53% starting utilization gives 143.4 x 229.0 um (32,838 um2)
[[goal]]
figure = "die_area_um2"
min = 32500
max = 33000

# about 1.6:1, long edge vertical
[[goal]]
figure = "outline_aspect"
value = "die_height_um / die_width_um"
min = 1.55
max = 1.65
