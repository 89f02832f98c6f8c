# Friarbird-SCRB top, 1.1 GHz grade: limits of the specification

kind = "block"
kit  = "asap7"
cells = 26000                       # ceiling: twice the top's own 13,000

[limits]
ir_drop_pct = 1.0                   # this level's share of 2% per rail

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.909                # reference toggle and reset inputs into their synchronizers

# Core clock, functional, 1.1 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, divided by two from clk
[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.030]

# Reference clock for the decay tick
[[timing.clock]]
name           = "ref_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Core clock, scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# Core clock, stuck-at capture in test mode at the tester's rate
[[timing.clock]]
name           = "clk"
modes          = ["capture"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# Any other clock in any mode
[[timing.clock]]
name           = "*"
modes          = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.030]

# Host-write snoop
[[timing.port]]
name     = "mc*_snp_*"
modes    = ["func"]
input_ns = [0.0, 0.400]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5

# Controller interfaces
[[timing.port]]
name      = "mc*"
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# AXI4-Lite register bus, counted from axi_clk_out at its pin
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Interrupt, on the bus clock, counted from axi_clk_out at its pin
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.0]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Scan data at the 200 MHz shift and capture clock
[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Every port, clocks and resets included
[[timing.port]]
name    = "*"
modes   = ["func", "shift", "capture"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sustained read-return throughput: the workload figure is bytes per cycle
[[goal]]
figure = "read_throughput_gbps"
value  = "bench_read_gbps / period_ns"
min    = 35.2

# Outline of release 1.2, 675.216 um by 135.540 um, kept by the grade
[[goal]]
figure = "die_area_um2"
max    = 91519.0

# Sustained-workload power at 909 ps with six partitions, 5% under release 2.0's 152.14 mW
[[goal]]
figure = "power_mw"
max    = 144.5
