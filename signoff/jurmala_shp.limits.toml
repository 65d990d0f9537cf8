kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 2.0, fakeram7_256x32 = 1.0, fakeram_256x64 = 1.0, fakeregfile_64x64 = 1.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.2214
uncertainty_ns = [0.008, 0.0367]

[[timing.clock]]
name = "pkt_clk"
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.0334]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = "ing_ready"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cred_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_egress_words_per_kcycle"
min = 1000

# outline of the frozen RTL at 53% utilization, die 250.6 x 179.3 um
[[goal]]
figure = "die_area_um2"
max = 44921
