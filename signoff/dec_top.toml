# ============================================================================
# dec_top.toml : decode stage sign-off configuration
# ============================================================================

include  = ["signoff/dec_top.limits.toml", "signoff/dec_top_power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/dec_top/1_synth.v"
def   = "build/dec_top/6_final.def"
gds   = "build/dec_top/6_final.gds"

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
from   = ["u_reg_port.request_addr", "u_reg_port.request_data", "u_reg_port.request_write"]
reason = "held stable by the requester while the request is high; the core side reads them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_data"]
reason = "written before the core side raises its acknowledge and held until the next access; the rp_clk side loads rp_rdata when the synchronized acknowledge first rises"
