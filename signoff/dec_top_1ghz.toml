# ============================================================================
# dec_top_1ghz.toml : decode stage sign-off configuration, 1.0 GHz grade
# ============================================================================

include  = ["signoff/dec_top_1ghz.limits.toml", "signoff/dec_top_power.toml"]
design   = "design.json"
patience = 4

[vars]
power_test = "workload"

[files]
synth = "build/dec_top/1_synth.v"
def   = "build/dec_top/6_final.def"
gds   = "build/dec_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/1ghz/dec_top_func.sdc"]

# VDD_SW off: the isolation enable and narrow mode held asserted
[[mode]]
name = "narrow"
sdc  = ["constraints/1ghz/dec_top_narrow.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1ghz/dec_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload runs at this grade's core period, so that power and IR drop
# are those of the 1.0 GHz grade. A narrow-mode figure is taken with
# -D power_test=narrow, into a folder of its own.
[power]
workload = "test=$power_test +period_ns=1.0"

# Release 3.1's power goal: the top at 1.0 GHz within release 3.0's
# 900 MHz power (27.79 mW, run 33)
[[goal]]
figure = "power_mw"
max    = 27.79

# Release 4.0's outline, 8 % under release 3.1's 17,398 um2: the die of
# specification section 13 is 15,901 um2
[[goal]]
figure = "die_area_um2"
max    = 16000

# Release 4.1's margin at this grade: setup at SS at least +30 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.030

# Release 4.1's hold margin at FF and SS at both grades
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# ----------------------------------------------------------------------------
# Hardened lane tile
# ----------------------------------------------------------------------------

[[macro]]
name = "dec_lane"
lef  = "build/dec_lane/dec_lane.lef"
gds  = "build/dec_lane/6_final.gds"
lib  = { slow = "build/dec_lane/dec_lane_ss.lib", typical = "build/dec_lane/dec_lane_tt.lib", fast = "build/dec_lane/dec_lane_ff.lib" }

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
from   = ["u_reg_port.request_addr", "u_reg_port.request_data", "u_reg_port.request_write",
          "u_reg_port.request_ctrl", "u_reg_port.request_sync_count", "u_reg_port.request_elim_count"]
reason = "held stable by the requester while the request is high, as are the address's decoded selects taken with it; the core side reads them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_data"]
reason = "written before the core side raises its acknowledge and held until the next access; the rp_clk side loads rp_rdata when the synchronized acknowledge first rises"

# ----------------------------------------------------------------------------
# Faults caught by the project's own checks at this grade
# ----------------------------------------------------------------------------

# The netlist, spare, clamp, model and wrong-rule faults do not depend on
# the grade and stand in the 900 MHz configuration. These read the sign-off outputs that
# make layout-checks GRADE=1ghz kept last.
[[fault]]
name    = "flat_tile_parasitics"
build   = "sh tests/faults/flat_tile_parasitics.sh build/checks_sta_1ghz/kept"
command = "make flat-timing GRADE=1ghz KEPT=1 FLAT_MODES=func FLAT_CORNERS=SS THREADS=4"
says    = "negative slack"
needs   = ["build/checks_sta_1ghz/kept/*/layout/final.v", "build/checks_sta_1ghz/kept/*/parasitics/SS.spef"]
release = true

[[fault]]
name    = "ir_top_drop"
build   = "sh tests/faults/ir_top_drop.sh build/checks_sta_1ghz/kept"
command = "make ir-combined GRADE=1ghz KEPT=1"
says    = "FAIL ir: above 3 % on VDD"
needs   = ["build/checks_sta_1ghz/kept/*/ir/*.voltage.csv"]
release = true

# The clock net into lane 5's tile a hundred times as loaded
[[fault]]
name    = "arrival_tile_clock"
build   = "sh tests/faults/arrival_tile_clock.sh build/checks_sta_1ghz/kept"
command = "make check-arrival GRADE=1ghz KEPT=1 ARRIVAL_MODES=func ARRIVAL_CORNERS=SS THREADS=4"
says    = "ARRIVAL FAIL"
needs   = ["build/checks_sta_1ghz/kept/*/layout/final.v", "build/checks_sta_1ghz/kept/*/parasitics/SS.spef"]
release = true

# The tile's SS view with its delays 5 % too long
[[fault]]
name    = "view_early_arcs"
build   = "sh tests/faults/view_early_arcs.sh"
command = "make check-views GRADE=1ghz KEPT=1 VIEW_CORNERS=SS THREADS=4"
says    = "VIEWS FAIL"
needs   = ["build/dec_lane/dec_lane_ss.lib", "build/checks_sta_1ghz/kept/*/layout/final.v", "build/checks_sta_1ghz/kept/*/parasitics/SS.spef"]
release = true

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/dec_top_clamps.txt"
built     = "build/dec_top/dec_top_clamps.txt"
