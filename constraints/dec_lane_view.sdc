# ============================================================================
# dec_lane_view.sdc : lane tile clock for its timing views
# ============================================================================

# Views carry the cells' own delays: the top adds drivers, derates and margins.
create_clock -name clk -period 1111 [get_ports clk]
