kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

[[timing.port]]
name = ["in_valid", "in_data", "in_last", "in_ready"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["out_valid", "out_data", "out_last", "out_ready"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["clk_core", "clk_fe", "rst_core_n", "rst_fe_n", "test_mode", "scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 3.0

[[goal]]
figure = "bench_max_detection_cycles"
max = 64000

[[goal]]
figure = "die_area_um2"
max = 37600
