kind = "block"
kit = "sky130hd"
cells = 74000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 9.5

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["clk"]
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["hclk"]
uncertainty_ns = [0.6, 0.6]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 5.9]
load_ff = 20.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["clk", "hclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
min = 6089000.0
max = 6089260.0

[[goal]]
figure = "throughput_msps"
value = "bench_samples_per_cycle * 1000.0 / period_ns"
min = 200.0
