kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.85]

[[timing.port]]
name = ["nbr_e_*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["nbr_w_*"]
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["l1a"]
modes = ["func"]
input_ns = [0.0, 2.85]

[[timing.port]]
name = ["hit_*", "ro_*"]
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_crossing"
max = 4.0

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 32.0

[[goal]]
figure = "die_area_um2"
max = 6220800.0
