# ============================================================================
# views.tcl : abstract and one corner's timing view of a hardened block
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_DB)

# The view's own clock alone, so that the top adds its drivers and derates
# once. Each corner is written in a session of its own, so that the view
# holds that corner's delays alone.
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set folder $::env(BLOCK_DIR)
set view   $::env(DESIGN)_[string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN).lef
}
write_timing_model -library_name $view $folder/$view.lib
