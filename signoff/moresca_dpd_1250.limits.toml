# MORESCA-DPD 1.25 GHz speed grade, sign-off limits from the specification's targets
# Same function, outline and pins as the 1.125 GHz grade. Port budgets keep their share of the period
# (transmit input 45%, DAC output 40%, observation bus 65%, AXI and scan 50% of the AXI period); uncertainty,
# IR drop, layers and the function goals are unchanged. SRAM powers scale with the clock (10/9).
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.334
macro_mw.fakeregfile_128x64 = 4.445

# functional mode: core clock 1.25 GHz, AXI clock synchronous at half rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# transmit input, south edge
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

# DAC output, north edge
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

# observation bus, west in and east out, 65% of the core period each
[[timing.port]]
name = ["obs_in_*"]
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["obs_out_*"]
modes = ["func"]
output_ns = [0.0, 0.520]

# clocks are driven by a mid-size clock buffer
[[timing.port]]
name = ["clk", "axi_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# AXI4-Lite and interrupt, south edge, against the AXI clock
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift runs at 100 MHz in both grades, so every port keeps the 1.125 GHz grade's 889 ps there
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# transmit throughput of one sample per cycle, from the workload run
[[goal]]
figure = "samples_per_cycle"
value = "bench_dac_samples / bench_dac_cycles"
min = 1.0

# transmit pin to DAC pin
[[goal]]
figure = "bench_latency_cycles"
max = 14

# one update from a full capture: at most 80,000 cycles at 9 coefficients, scaling with the square of the count
[[goal]]
figure = "update_cycles_per_coefficient_squared"
value = "bench_update_cycles / (bench_coefficients * bench_coefficients)"
max = 987.655

# the 1.125 GHz grade's outline, so that either grade drops into the row: 121.554 um by 157.95 um
[[goal]]
figure = "die_area_um2"
min = 19199
max = 19200
