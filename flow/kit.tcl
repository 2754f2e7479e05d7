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
# Timing views, SS 0.63 V 100 C unless another corner is asked for
# ----------------------------------------------------------------------------

proc read_kit_corner {kit_corner args} {
  set library $::platform/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    read_liberty {*}$args $library/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
    read_liberty {*}$args $library/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$args $library/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$args $library/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$args $library/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
  }
}

# From the clock tree on, a stage sets two_corners and holds SS for setup and
# FF for hold, as the scenes slow and fast. Earlier stages and each view hold
# one corner.
set scenes {}
if {[info exists ::two_corners] && $::two_corners} {
  set scenes [dict create slow SS fast FF]
  define_corners {*}[dict keys $scenes]
  dict for {scene kit_corner} $scenes {
    read_kit_corner $kit_corner -corner $scene
  }
} else {
  read_kit_corner $corner
}

# ----------------------------------------------------------------------------
# Cells that repair may not use
# ----------------------------------------------------------------------------

# Flip-flops without a scan twin and the thin cells stay out, as in synthesis.
# The scan flip-flops may be sized.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDFL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Hold repair alone may take the kit's delay cells, which give more delay for
# their area than a buffer.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set tap_master TAPCELL_ASAP7_75t_R
set site_name  asap7sc7p5t

# ----------------------------------------------------------------------------
# Fill and netlists
# ----------------------------------------------------------------------------

# Fillers of each flavour, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
set netlist_skip {TAPCELL* FILLER* DECAP*}
