# csi_capture: the specification's limits

kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_64x64 = 0.8

# functional clocks: setup uncertainty is 3% of each period, hold 10 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = ["rx_byteclk0", "rx_byteclk1", "rx_byteclk2", "rx_byteclk3"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift: every clock runs from the 100 MHz test clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# lane data and valid, captured on the next rising edge of the port's own byte clock
[[timing.port]]
name = ["rx0_data", "rx0_valid", "rx1_data", "rx1_valid", "rx2_data", "rx2_valid", "rx3_data", "rx3_valid"]
modes = ["func"]
input_ns = [0.20, 0.90]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"

# output stream to the recording DMA, and its ready
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# timestamp from the time-sync unit
[[timing.port]]
name = ["ts_value"]
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"

# AHB-Lite across the fabric, and the interrupt
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained workload: output payload words per 1000 core cycles, all four ports at line rate
[[goal]]
figure = "bench_words_per_kcycle"
min = 270

# outline of the L sized from the frozen netlist's cell area at the 54% starting utilization of its core;
# the bounding box of about 255.9 x 239.8 um (notch the lower-left quarter) lies in this band
[[goal]]
figure = "die_area_um2"
min = 61200
max = 61500
