# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

set top      $env(DESIGN)
set results  $env(RESULTS)
set library  $env(PLATFORM_DIR)/lib/NLDM
set lefs     $env(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first, so that its units and its flip-flops lead.
foreach flavour {RVT LVT SLVT} {
  read_liberty [list \
    $library/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $library/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $library/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $library/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $library/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_lef [list $lefs/asap7_tech_1x_201209.lef \
  $lefs/asap7sc7p5t_28_R_1x_220121a.lef \
  $lefs/asap7sc7p5t_28_L_1x_220121a.lef \
  $lefs/asap7sc7p5t_28_SL_1x_220121a.lef]

# Only flip-flops with a scan twin (DFFHQN to SDFH) may be used, since scan is
# swapped in after the floorplan. Scan flops and clock gates come from the RTL
# alone. The thin cells are left out as in the platform, to ease routing.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach box $env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(RTL_FILES)

if {[llength $env(KEEP_MODULES)]} {
  set_keep_hierarchy {*}$env(KEEP_MODULES)
}

set_reset_inputs $env(RESET_INPUTS)

# Registers stay as the RTL has them, with their own polarity, so that the
# sign-off register check and the equivalence check pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A grade's constraints read the mode's own file and the grades from
# constraints/, which gatesyn reads only from folders that it is given.
read_sdc -read_dir /opt/signoff -read_dir constraints $env(SDC_FILE)
if {![llength [get_clocks -quiet *]]} {
  error "synth: $env(SDC_FILE) defined no clock"
}

# Clock gates stay as instantiated, also where an enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -tries 4 -stages $results/1_synth_stages
report_results
report_results > $results/1_synth_results.txt
report_cell_usage -flat > $results/1_synth_cells.txt
report_estimate > $results/1_synth_estimate.txt
report_checks -path_count 4 > $results/1_synth_paths.txt
write_netlist $results/1_synth.v
