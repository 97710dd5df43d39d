kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.dar_pll = 2.8

[[timing.clock]]
name = "dbg_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
against = "pin"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dan_*"
modes = ["func"]
against = "pin"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trc_*"
modes = ["func"]
against = "pin"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_link_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_link_latency_cycles"
max = 13

[[goal]]
figure = "bench_halt_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
max = 41820
