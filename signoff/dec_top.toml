# ============================================================================
# dec_top.toml : decode stage sign-off configuration
# ============================================================================

include  = ["signoff/dec_top.limits.toml", "signoff/dec_top_power.toml"]
design   = "design.json"
patience = 4

[vars]
power_test = "workload"

[files]
synth = "build/dec_top/1_synth.v"
def   = "build/dec_top/6_final.def"
gds   = "build/dec_top/6_final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bench's sustained eight-wide run gives the activity. A narrow-mode
# figure is taken with -D power_test=narrow, into a folder of its own.
[power]
workload = "test=$power_test"

# Release 3.1's power goal: the top at 1.0 GHz within release 3.0's
# 900 MHz power (27.79 mW, run 33), and 900 MHz never above it
[[goal]]
figure = "power_mw"
max    = 27.79

# Release 4.0's outline, 8 % under release 3.1's 17,398 um2: the die of
# specification section 13 is 15,901 um2
[[goal]]
figure = "die_area_um2"
max    = 16000

# Release 4.1's hold margin at FF and SS at both grades
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/900mhz/dec_top_func.sdc"]

# VDD_SW off: the isolation enable and narrow mode held asserted
[[mode]]
name = "narrow"
sdc  = ["constraints/900mhz/dec_top_narrow.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/900mhz/dec_top_shift.sdc"]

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
# Faults caught by the project's own checks
# ----------------------------------------------------------------------------

# A band flip-flop of chain 2 that no longer shifts
[[fault]]
name    = "scan_chain_link"
build   = "sh tests/faults/netlist_edit.sh break --chain 2"
command = "make check-scan THREADS=4"
says    = "SCAN FAIL"
needs   = ["build/dec_top/6_final.v"]

# The ISO bit of CTRL left without its core reset, which reaches it through
# the register port's local copy
[[fault]]
name    = "reset_control_flop"
build   = "sh tests/faults/netlist_edit.sh unreset --flop u_reg_port.ctrl_iso --reset u_reg_port.local_rst_n"
command = "make check-reset THREADS=4"
says    = "RESET FAIL"
needs   = ["build/dec_top/6_final.v"]

# The clamp of lane 5's out_valid replaced by a buffer
[[fault]]
name    = "power_down_clamp"
build   = "sh tests/faults/netlist_edit.sh unclamp --pin u_lane5.out_valid"
command = "make check-power-down THREADS=4"
says    = "POWER-DOWN FAIL"
needs   = ["build/dec_top/6_final.v"]

# The clamps cut off from scan_iso, so that they open in test
[[fault]]
name    = "capture_scan_iso"
build   = "sh tests/faults/netlist_edit.sh tie --port scan_iso --value 0"
command = "make check-capture THREADS=4"
says    = "CAPTURE FAIL"
needs   = ["build/dec_top/6_final.v"]

# A spare gate's output joined to a logic net, as a metal fix that left the
# old driver in place would have it
[[fault]]
name    = "spare_output"
build   = "sh tests/faults/spare_output.sh"
command = "make check-spares"
says    = "FAIL dec_top: spare output spare_s3_nand2 Y is connected"
needs   = ["build/dec_top/6_final.def", "build/dec_top/2_floorplan.def", "build/dec_lane/6_final.def", "build/dec_lane/2_floorplan.def", "build/dec_lane/dec_lane.lef"]

# These read the sign-off outputs that make layout-checks kept last.
[[fault]]
name    = "flat_tile_parasitics"
build   = "sh tests/faults/flat_tile_parasitics.sh"
command = "make flat-timing KEPT=1 FLAT_MODES=func FLAT_CORNERS=SS THREADS=4"
says    = "negative slack"
needs   = ["build/checks_sta/kept/*/layout/final.v", "build/checks_sta/kept/*/parasitics/SS.spef"]
release = true

[[fault]]
name    = "ir_top_drop"
build   = "sh tests/faults/ir_top_drop.sh"
command = "make ir-combined KEPT=1"
says    = "FAIL ir: above 3 % on VDD"
needs   = ["build/checks_sta/kept/*/ir/*.voltage.csv"]
release = true

# The clock net into lane 5's tile a hundred times as loaded: the tile sees
# the clock after the band registers on its paths by more than 30 ps.
[[fault]]
name    = "arrival_tile_clock"
build   = "sh tests/faults/arrival_tile_clock.sh"
command = "make check-arrival KEPT=1 ARRIVAL_MODES=func ARRIVAL_CORNERS=SS THREADS=4"
says    = "ARRIVAL FAIL"
needs   = ["build/checks_sta/kept/*/layout/final.v", "build/checks_sta/kept/*/parasitics/SS.spef"]
release = true

# The tile's SS view with its delays 5 % too long: the top then reads
# tile-to-band hold better than flat timing does.
[[fault]]
name    = "view_early_arcs"
build   = "sh tests/faults/view_early_arcs.sh"
command = "make check-views KEPT=1 VIEW_CORNERS=SS THREADS=4"
says    = "VIEWS FAIL"
needs   = ["build/dec_lane/dec_lane_ss.lib", "build/checks_sta/kept/*/layout/final.v", "build/checks_sta/kept/*/parasitics/SS.spef"]
release = true

# Kind 6, the no-op marker, lost in one east lane's idiom unit
[[fault]]
patch = "tests/faults/nop_east_kind.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/dec_top_clamps.txt"
built     = "build/dec_top/dec_top_clamps.txt"

# A switched tile output that also drives a band cell ahead of its clamp
[[fault]]
name    = "clamp_second_load"
build   = "sh tests/faults/clamp_second_load.sh"
command = "make check-clamps"
says    = "FAIL clamps: u_lane4/out_valid reaches 2 cells"
needs   = ["build/dec_top/6_final.v"]

# A model arc moved beyond the tolerance must fail the model check. The
# hand-off is built after the sign-off runs, so this one waits for a release.
[[fault]]
name    = "handoff_model_arc"
build   = "tclsh tests/faults/handoff_model_arc.tcl"
command = "make handoff-check-models HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=SS"
says    = "FAIL func SS: setup of win_valid[0]"
needs   = ["build/handoff/dec_top.v", "build/handoff/dec_lane.v", "build/handoff/dec_top_ss.spef",
           "build/handoff/dec_lane_ss.spef", "build/handoff/dec_top_func_ss.lib"]
release = true
