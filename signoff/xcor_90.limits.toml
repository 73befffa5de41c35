kind = "block"
kit = "sky130hd"
cells = 74000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]

# clk_smp of the 90 MHz grade
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 5660000
