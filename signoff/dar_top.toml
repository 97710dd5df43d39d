include = ["signoff/dar_top.limits.toml", "signoff/dar_top_bumps.toml"]
design = "designs/dar_top.json"
patience = 4

[files]
synth = "build/dar_top/1_synth.v"
odb = "build/dar_top/6_final.odb"
gds = "build/dar_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dar_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dar_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name = "dar_pll"
lef = "views/dar_pll.lef"
lib = { slow = "views/dar_pll_ss.lib", typical = "views/dar_pll_tt.lib", fast = "views/dar_pll_ff.lib" }
model = ["views/dar_pll.v"]

[[macro]]
name = "dar_link_ns"
lef = "build/dar_link_ns/views/dar_link_ns.lef"
gds = "build/dar_link_ns/6_final.gds"
lib = { slow = "build/dar_link_ns/views/dar_link_ns_ss.lib", typical = "build/dar_link_ns/views/dar_link_ns_tt.lib", fast = "build/dar_link_ns/views/dar_link_ns_ff.lib" }

[[macro]]
name = "dar_link_ew"
lef = "build/dar_link_ew/views/dar_link_ew.lef"
gds = "build/dar_link_ew/6_final.gds"
lib = { slow = "build/dar_link_ew/views/dar_link_ew_ss.lib", typical = "build/dar_link_ew/views/dar_link_ew_tt.lib", fast = "build/dar_link_ew/views/dar_link_ew_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset pin, released through the reset synchronizer, which the debug clock's tree clocks in both modes (shift_clk through the bypass mux in shift)"

[[crossing]]
scheme = "static"
from = ["die_x", "die_y", "pll_div"]
reason = "straps that change only while rst_n is low"

# the forwarded debug clock, from which the link and local port budgets count in func
[[timing.clock]]
name = "dbg_clk_out"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[fault]]
patch = "tests/cases/bench/gate_without_rst_n.patch"
fails = "bench"
