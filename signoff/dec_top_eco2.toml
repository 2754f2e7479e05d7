# ============================================================================
# dec_top_eco2.toml : ECO 2 (release 2.1), decode stage sign-off configuration
# ============================================================================

include  = ["signoff/dec_top.limits.toml", "signoff/dec_top_power.toml"]
design   = "eco/eco2/design.json"
patience = 4

[files]
synth = "build/eco2/dec_top/1_synth.v"
def   = "build/eco2/dec_top/6_final.def"
gds   = "build/eco2/dec_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dec_top_func.sdc"]

# VDD_SW off: the isolation enable and narrow mode held asserted
[[mode]]
name = "narrow"
sdc  = ["constraints/dec_top_narrow.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dec_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened lane tile
# ----------------------------------------------------------------------------

[[macro]]
name   = "dec_lane"
lef    = "build/eco2/dec_lane/dec_lane.lef"
gds    = "build/eco2/dec_lane/6_final.gds"
lib    = { slow = "build/eco2/dec_lane/dec_lane_ss.lib", typical = "build/eco2/dec_lane/dec_lane_tt.lib", fast = "build/eco2/dec_lane/dec_lane_ff.lib" }
report = "build/eco2/signoff/dec_lane/report.json"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Release 2.0's routed top is the start, with the ECO tile in its eight
# places. The band's change is made in metal on the top's spare cells, so
# nothing but connections and signal wires may differ, and the top's own
# power layers above the signal layers stay as they are.
[frozen]
start  = "build/dec_top/6_final.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 2 gives a marked no-op micro-op kind 6 in the idiom unit, wired on the band's spare gates"

# No cell may be added, removed, resized or moved. The run record estimates
# 125 nets routed again: the 108 whose pins change in the trial mapping, and
# up to about 20 neighbours beside the used spares that the router may move.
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
max    = 250

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
reason = "the core reset enters the clk domain through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rp_rst_n"]
to     = ["u_port_reset.stage1"]
reason = "the register port reset enters the rp_clk domain through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rp_rst_n"]
to     = ["u_port_core_reset.stage1"]
reason = "the register port reset also enters the clk domain through its own two-stage reset synchronizer, which holds the core side of the request path"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "the register port's request and acknowledge each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_addr", "u_reg_port.request_data", "u_reg_port.request_write"]
reason = "held stable by the requester while the request is high; the core side reads them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_data"]
reason = "written before the core side raises its acknowledge and held until the next access; the rp_clk side loads rp_rdata when the synchronized acknowledge first rises"

# ----------------------------------------------------------------------------
# Faults caught by the project's own checks
# ----------------------------------------------------------------------------

# These act on the sign-off outputs that make ECO=eco2 eco-layout-checks kept
# last, and run the checks in the ECO's build. The netlist faults of release
# 2.0's configuration plant their damage in release 2.0's files, so they stay
# there.
[[fault]]
name    = "flat_tile_parasitics"
build   = "sh tests/faults/flat_tile_parasitics.sh build/eco2/checks_sta/kept"
command = "make ECO=eco2 eco-flat-timing KEPT=1 FLAT_MODES=func FLAT_CORNERS=SS THREADS=4"
says    = "negative slack"
needs   = ["build/eco2/checks_sta/kept/*/layout/final.v", "build/eco2/checks_sta/kept/*/parasitics/SS.spef"]
release = true

[[fault]]
name    = "ir_top_drop"
build   = "sh tests/faults/ir_top_drop.sh build/eco2/checks_sta/kept"
command = "make ECO=eco2 eco-ir-combined KEPT=1"
says    = "FAIL ir: above 3 % on VDD"
needs   = ["build/eco2/checks_sta/kept/*/ir/*.voltage.csv"]
release = true

# The clock net into lane 5's tile a hundred times as loaded
[[fault]]
name    = "arrival_tile_clock"
build   = "sh tests/faults/arrival_tile_clock.sh build/eco2/checks_sta/kept"
command = "make ECO=eco2 eco-check-arrival KEPT=1 ARRIVAL_MODES=func ARRIVAL_CORNERS=SS THREADS=4"
says    = "ARRIVAL FAIL"
needs   = ["build/eco2/checks_sta/kept/*/layout/final.v", "build/eco2/checks_sta/kept/*/parasitics/SS.spef"]
release = true

# The ECO tile's SS view with its delays 5 % too long
[[fault]]
name    = "view_early_arcs"
build   = "sh tests/faults/view_early_arcs.sh build/eco2/dec_lane/dec_lane_ss.lib"
command = "make ECO=eco2 eco-check-views KEPT=1 VIEW_CORNERS=SS THREADS=4"
says    = "VIEWS FAIL"
needs   = ["build/eco2/dec_lane/dec_lane_ss.lib", "build/eco2/checks_sta/kept/*/layout/final.v", "build/eco2/checks_sta/kept/*/parasitics/SS.spef"]
release = true

# A used spare's input left on its tie net: the spare check of the ECO must
# hold each used spare to the change's list
[[fault]]
name    = "eco2_spare_pin"
build   = "sh tests/faults/eco2_spare_pin.sh"
command = "make ECO=eco2 eco-check-spares"
says    = "FAIL dec_top: used spare spare_n0_nand2 A is on spare_n0_tielo"
needs   = ["build/eco2/dec_top/6_final.def", "build/eco2/dec_top/spares_used.txt", "build/dec_top/2_floorplan.def", "build/eco2/dec_lane/6_final.def", "build/eco2/dec_lane/spares_used.txt", "build/dec_lane/2_floorplan.def", "build/eco2/dec_lane/dec_lane.lef"]

# Kind 6 lost in one east lane of the patched copy's idiom unit
[[fault]]
patch = "tests/faults/eco2_east_kind.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/dec_top_clamps.txt"
built     = "build/eco2/dec_top/dec_top_clamps.txt"
