kind = "block"
kit = "ihp-sg13g2"
cells = 140000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.75
max_delay_ns = 8.695

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.06, 0.26]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.06, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.26]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "br*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "csi_*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["ahb_*", "fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "bist_*"
modes = ["func"]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_symbol_cycles"
max = 5620

[[goal]]
figure = "latency_allowance"
value = "bench_max_latency_cycles - 1.5 * (bench_window_taps - 7)"
max = 36

[[goal]]
figure = "die_area_um2"
max = 3080000
