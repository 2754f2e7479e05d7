# ============================================================================
# dec_lane_view.sdc : lane tile clock for its timing views
# ============================================================================

create_clock -name clk -period 1111 [get_ports clk]

# The top derates the view's delay arcs as it does its own cells, but not
# its setup and hold arcs. Without the derates here, the checks at the tile's
# inputs read up to 24 ps better than flat timing. The delay arcs are written
# without derates, so the top still derates them once.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
