# ============================================================================
# kit.tcl : ASAP7 views at the slow corner and wire values
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   [expr {[info exists ::env(KIT_CORNER)] ? $::env(KIT_CORNER) : "SS"}]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Timing views, SS 0.63 V 100 C unless a view of another corner is written
# ----------------------------------------------------------------------------

foreach flavour {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}

# ----------------------------------------------------------------------------
# Cells that repair may not use
# ----------------------------------------------------------------------------

# Flip-flops without a scan twin and the thin cells stay out, as in synthesis.
# The scan flip-flops may be sized.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDFL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

set tap_master TAPCELL_ASAP7_75t_R
set site_name  asap7sc7p5t
