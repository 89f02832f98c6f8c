# Friarbird-SCRB subchannel partition: limits of the specification

kind = "block"
kit  = "asap7"
cells = 44000                       # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 1.0                   # this level's share of 2% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_64x21  = 1.0

# Core clock, functional
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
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

# Sustained read-return throughput
[[goal]]
figure = "bench_read_gbps"
min    = 32.0

# Outline at RTL freeze, from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 10605.0
