# ============================================================================
# extract.tcl : parasitics of a routed block for its timing views
# ============================================================================

# The timing views are characterized on the parasitics of the extractor that
# sign-off uses, from the same extraction rules, so that the top's sign-off
# reads each tile as flat timing does. The layout tool's own extraction read
# the tile's paths 1 to 2 % slower than that (run 18's record), which made
# the views' early clock-to-output arcs late and the top's hold optimistic.
# Cuts take the kit's via resistances (V9 as V8; V0 none), in ohms.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(EXTRACT_DEF)

set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
