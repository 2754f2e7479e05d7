# ============================================================================
# dec_lane_eco2.toml : ECO 2 (release 2.1), lane tile sign-off configuration
# ============================================================================

include = "signoff/dec_lane.limits.toml"
design  = "eco/eco2/dec_lane.json"

[files]
synth = "build/eco2/dec_lane/1_synth.v"
def   = "build/eco2/dec_lane/6_final.def"
gds   = "build/eco2/dec_lane/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The tile has no port that differs between modes, so narrow uses the
# functional constraints.
[[mode]]
name = "func"
sdc  = ["constraints/dec_lane_func.sdc"]

[[mode]]
name = "narrow"
sdc  = ["constraints/dec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dec_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, from the top's
# ----------------------------------------------------------------------------

# Windows from the north edge through one port buffer
[[timing.port]]
name      = ["win_*"]
modes     = ["func", "narrow"]
input_ns  = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Registered band controls
[[timing.port]]
name      = ["hold", "flush", "rst_n"]
modes     = ["func", "narrow"]
input_ns  = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Take, formed from band registers
[[timing.port]]
name      = ["take"]
modes     = ["func", "narrow"]
input_ns  = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Output buffer to the band's S0 logic
[[timing.port]]
name      = ["out_*", "busy"]
modes     = ["func", "narrow"]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan ports in the functional modes
[[timing.port]]
name      = ["*"]
modes     = ["func", "narrow"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the chain is stitched by location after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["out_side[14]"]
reason = "the side band's spare bit, which the specification fixes at 0"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Release 2.0's routed tile is the start. The change is made in metal on
# the spare cells, so nothing but connections and wires may differ: the
# cells, their places, fill and the clock tree stay as they are.
[frozen]
start  = "build/dec_lane/6_final.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "ECO 2 marks no-op instructions in the side band's idiom field, wired on the tile's spare gates"

# No cell may be added, removed, resized or moved. The run record estimates
# 30 nets routed again: the 27 whose pins change in the trial mapping, and
# a few neighbours beside the used spares that the router may move.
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
max    = 60

# ----------------------------------------------------------------------------
# Faults caught by the ECO's bench
# ----------------------------------------------------------------------------

# Wrong rules planted in the patched copy of the tile's RTL
[[fault]]
patch = "tests/faults/eco2_pause_marked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_nop_ext1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_stack_read_nop.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Tile bench
# ----------------------------------------------------------------------------

# The tile's own ports, with hold and take driven apart and each input at
# its port budget
[[extra_bench]]
top      = "dec_lane_tb"
files    = ["build/eco2/src/model/dec_model_pkg.sv", "build/eco2/src/tb/dec_tb_pkg.sv", "build/eco2/src/tb/dec_lane_tb.sv"]
plusargs = ["+test=lockstep", "+test=apart", "+test=apart +seed=2"]
