# Caracas-SSI, the specification's limits for the flat block ssi
kind = "block"
kit = "asap7"
cells = 125000                 # planned size corrected from the first synthesis at 16 banks (plan, Size)

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 1.2 }

[timing]

# Functional clock, one sixth of the 6.4 Gb/s HBM3 data rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

# Scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Register beats in, lanes abut
[[timing.port]]
name = "rb_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Descriptors in
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Lines out and credit return, store queue farther down the spine
[[timing.port]]
name = "ln_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Fault in
[[timing.port]]
name = "flt_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Completion out
[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Reset and scan ports in functional mode, half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every port in scan shift, half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Sustained throughput against the rule of the specification
[[goal]]
figure = "bench_throughput_pct"
min = 100

# Line offered by t+8 from its last field beat
[[goal]]
figure = "bench_line_latency_max"
max = 8

# Outline fixed at RTL freeze: 350.460 x 142.830 um at 46% utilization
[[goal]]
figure = "die_area_um2"
min = 50055
max = 50058
