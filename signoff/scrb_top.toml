# ----------------------------------------------------------------------------
# scrb_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/scrb_top.limits.toml"
design  = "designs/scrb_top.json"

related_clocks = [["clk", "axi_clk"]]

# Partition views, which an early run may take from a placed partition
[vars]
subch_views = "build/scrb_subch/views"

[files]
synth = "build/scrb_top/synth.v"
def   = "build/scrb_top/final.def"
gds   = "build/scrb_top/final.gds"

# ============================================================================
# Modes
# ============================================================================

# The grade's layout timed as the 1.0 GHz part
[[mode]]
name = "func"
sdc  = ["constraints/scrb_top_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/scrb_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "capture"
sdc  = ["constraints/scrb_top_capture.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Scan ports in functional mode keep their shift share of the period (40%)
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Functional ports and resets in the test modes take the scan ports' budget
[[timing.port]]
name      = ["mc*", "s_axi_*", "irq", "axi_clk_out"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["rst_n", "axi_rst_n", "ref_rst_n"]
modes     = ["capture"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "scrb_subch"
lef  = "$subch_views/scrb_subch.lef"
gds  = "build/scrb_subch/final.gds"
report = "build/signoff/scrb_subch/report.json"
lib  = { slow = "$subch_views/scrb_subch_SS.lib", typical = "$subch_views/scrb_subch_TT.lib", fast = "$subch_views/scrb_subch_FF.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n", "ref_rst_n"]
reason = "each reset port enters a two-stage synchronizer of its own domain, for assertion and release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tick.ref_toggle"]
to     = ["u_tick.u_toggle_sync.sync_stage1"]
reason = "the reference toggle register is sampled by a two-stage synchronizer in the core domain"

# ============================================================================
# Netlist structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register file grants every access whatever its protection attributes"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is one aligned 32-bit word, so the byte offset within the word is not decoded"

# ============================================================================
# Extra bench
# ============================================================================

# Walker ends at every split of START against END, and the bank counters'
# refresh sweep across the epoch wrap, which the testbench's runs do not reach
[[extra_bench]]
top      = "scrb_extra_tb"
files    = ["model/scrb_ref_pkg.sv", "tb/scrb_tb_pkg.sv", "tb/scrb_tb_axi.sv", "tb/scrb_tb_mc.sv",
            "tests/extra/scrb_extra_tb.sv"]
plusargs = ["+test=walker_ends", "+test=refresh_wrap"]

# ============================================================================
# Logic added in layout
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
