# ============================================================================
# spare_leakage.tcl : leakage of a level's spares at TT
# ============================================================================

# With no activity the spares' power is their leakage alone, since their
# inputs are tied and their outputs open.
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $libs/*VT_TT_nldm_2*.lib.gz] [glob $libs/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib]] {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(SPARE_EXTRA_LIBS)] ? $::env(SPARE_EXTRA_LIBS) : ""}] {
  read_liberty $lib
}
read_verilog $::env(SPARE_NETLIST)
link_design $::env(SPARE_DESIGN)
set_power_activity -global -density 0

set spares [get_cells spare_*]
puts "spare-leakage: [llength $spares] spares of $::env(SPARE_DESIGN)"
report_power -instances $spares -digits 6
report_power -digits 6
