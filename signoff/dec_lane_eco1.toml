# ============================================================================
# dec_lane_eco1.toml : ECO 1 (release 1.2), lane tile sign-off configuration
# ============================================================================

include = "signoff/dec_lane.limits.toml"
design  = "eco/eco1/dec_lane.json"

[files]
synth = "build/eco1/dec_lane/1_synth.v"
def   = "build/eco1/dec_lane/6_final.def"
gds   = "build/eco1/dec_lane/6_final.gds"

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

# Release 1.1's routed tile is the start. The patch adds logic and rewires
# it on every layer, so logic, netlist and base layers may change; places,
# clock tree, ports, pins and outline may not.
[frozen]
start  = "build/dec_lane/6_final.def"
keep   = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "ECO 1 changes the idiom class of a 32-bit move onto its own register"

# Targets from the estimate in the ECO's run record: twice the patch's cone
# of at most six cells, no start cell moved, and the nets whose pins change
# with the neighbours that the router may take up.
[[goal]]
figure = "cells_added"
max    = 12

[[goal]]
figure = "cells_removed"
max    = 12

[[goal]]
figure = "cells_resized"
max    = 12

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40

# ----------------------------------------------------------------------------
# Tile bench
# ----------------------------------------------------------------------------

# The tile's own ports, with hold and take driven apart and each input at
# its port budget
[[extra_bench]]
top      = "dec_lane_tb"
files    = ["build/eco1/src/model/dec_model_pkg.sv", "build/eco1/src/tb/dec_tb_pkg.sv", "build/eco1/src/tb/dec_lane_tb.sv"]
plusargs = ["+test=lockstep", "+test=apart", "+test=apart +seed=2"]
