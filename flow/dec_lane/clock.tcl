# ============================================================================
# clock.tcl : lane tile clock tree from its south edge pin
# ============================================================================

# LVT buffers keep the insertion delay, which the band's leaves must match,
# near 140 ps at SS, against 175 ps with RVT. The tree stays on M4 and M5.
clock_tree_synthesis -max_skew $clock_skew \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
