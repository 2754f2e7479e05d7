# ============================================================================
# model.tcl : dec_top timing model of one mode and corner
# ============================================================================

set mode   $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)

# ----------------------------------------------------------------------------
# Cells of the corner, every Vt
# ----------------------------------------------------------------------------

# The sequential views are the copies whose clock gates carry no enable
# condition, as in flat timing, so that no held enable drops a gate's
# registers.
suppress_msg 1212
set library $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $::env(MODEL_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}

# ----------------------------------------------------------------------------
# Routed netlists and their parasitics, flat through the tiles
# ----------------------------------------------------------------------------

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dec_top

read_spef $::env(TOP_SPEF)
foreach instance [lsort [lmap cell [get_cells -filter "ref_name == dec_lane" *] { get_full_name $cell }]] {
  read_spef -path $instance $::env(TILE_SPEF)
}

# ----------------------------------------------------------------------------
# Mode constraints without drivers, derates and margins
# ----------------------------------------------------------------------------

# The model carries the block's own delays, so the level above applies its
# drivers, derates and uncertainty once. A driving cell on the clock port
# would otherwise enter every arc, so the mode's set_driving_cell lines are
# skipped while its SDC is read.
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell

# The timer's own settings, as flat timing has them
if {[info exists ::env(FLAT_TIMER_SETUP)]} {
  eval $::env(FLAT_TIMER_SETUP)
}

unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold  0 $clock
}
set_propagated_clock [all_clocks]

write_timing_model -library_name dec_top_${mode}_[string tolower $corner] $::env(MODEL_LIB)
puts "model: $mode $corner written to $::env(MODEL_LIB)"
