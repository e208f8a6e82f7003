# Banjul-ITIC 1,100 MHz speed grade: sign-off limits, as the specification states them

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Every SRAM counted as active for static IR drop
[power]
macro_mw.fakeram_256x64 = 2.5

# Read clock, 1.1 GHz (4.4 GS/s)
[[timing.clock]]
name = "clk_rd"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Fabric clock, 250 MHz, asynchronous to the read clock
[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "clk_rd"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Sample input from the abutting equalizer
[[timing.port]]
name = ["smp_in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Canceled samples to the abutting detector
[[timing.port]]
name = ["smp_out_*"]
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Errors and decisions from the detector
[[timing.port]]
name = ["err_in_*", "dec_in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AHB-Lite slave on the fabric clock
[[timing.port]]
name = ["HSEL", "HADDR*", "HTRANS*", "HWRITE", "HSIZE*", "HWDATA*", "HREADY", "HRDATA*", "HREADYOUT", "HRESP"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks, resets, test ports, and every port in scan shift
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Four samples per read-clock cycle, sustained through slips
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Sample in to canceled sample out
[[goal]]
figure = "bench_latency_cycles"
max = 8

# Error in to the taps in use
[[goal]]
figure = "bench_err_latency_cycles"
max = 6

# Outline of release 1.0 (54% starting utilization, die 117.45 x 234.90 um),
# kept so that this grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 27590

# Samples per nanosecond at this grade's read clock: 4.4 GS/s
[[goal]]
figure = "samples_per_ns"
value = "bench_samples_per_cycle / period_ns"
min = 4.4
