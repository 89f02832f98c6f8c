# ----------------------------------------------------------------------------
# scrb_subch_eco.toml  Sign-off of the partition, 1.0 GHz part after the revision 3 ECO
# ----------------------------------------------------------------------------

include = "signoff/scrb_subch.limits.toml"
design  = "designs/scrb_subch_eco_1000.json"

[files]
synth = "build/eco/scrb_subch/synth.v"
def   = "build/eco/scrb_subch/final.def"
gds   = "build/eco/scrb_subch/final.gds"

# ============================================================================
# Release 2.1's layout, changed in metal only
# ============================================================================

# Every cell, place and filler of release 2.1 stays, with its clock tree,
# pins and outline, and V5 and every layer from M6 up keep their shapes.
[frozen]
start  = "build/scrb_subch/final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"


# ============================================================================
# Modes
# ============================================================================

# The grade's layout timed as the 1.0 GHz part
[[mode]]
name = "func"
sdc  = ["constraints/scrb_subch_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/scrb_subch_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/scrb_subch_capture.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Controller interface, as at the top's south pins
[[timing.port]]
name     = ["snp_*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["rd_*", "rsp_*", "wb_*", "pat_*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

# North ports, registered on both sides: 60% of the period for the top
[[timing.port]]
name      = ["rst_n", "tick", "csr_*", "evt_*", "walk_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

# Scan enable in capture: the tester's 2.0 ns and the top's buffer tree
[[timing.port]]
name      = ["scan_en"]
modes     = ["capture"]
input_ns  = [0.1, 3.5]

# Scan shift and capture: the tester's 2.0 ns and the top's wire
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every port, clock included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ============================================================================
# Macros
# ============================================================================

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
# Netlist structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no clock multiplexer; the port keeps the interface that the top wires alike to every partition"

# ============================================================================
# Logic added in layout
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
