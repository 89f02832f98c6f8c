# Friarbird-SCRB subchannel partition, 1.1 GHz grade: limits of the specification

kind = "block"
kit  = "asap7"
cells = 44000                       # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 1.0                   # this level's share of 2% per rail

[routing]
top_layer = "M6"

# SRAM power of the specification at 1.0 GHz, scaled to 1.1 GHz
[power]
macro_mw.fakeram7_64x256 = 4.4
macro_mw.fakeram7_256x32 = 2.2
macro_mw.fakeram7_64x21  = 1.1

# Core clock, functional, 1.1 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

# Core clock, scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# Core clock, stuck-at capture, where the partition is timed in that mode
[[timing.clock]]
name           = "clk"
modes          = ["capture"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]
optional       = true

# Sustained read-return throughput: the workload figure is bytes per cycle
[[goal]]
figure = "read_throughput_gbps"
value  = "bench_read_gbps / period_ns"
min    = 35.2

# Outline of release 1.2, kept by the grade
[[goal]]
figure = "die_area_um2"
max    = 10605.0

# Sustained-workload power at 909 ps, 5% under release 2.0's 24.70 mW
[[goal]]
figure = "power_mw"
max    = 23.46
