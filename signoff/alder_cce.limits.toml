# Alder-CCE top level: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.2
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name = ["reg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_sample_cycles"
max = 170

[[goal]]
figure = "bench_sweep_cycles"
max = 40000

# Outline fixed at RTL freeze: 3,308.20 x 2,498.80 um (specification, section 10.2)
[[goal]]
figure = "die_area_um2"
max = 8266531
