# ============================================================================
# flow.mk : rules that run gatesyn, laypnr and eqcheck
# ============================================================================

SYNTHESIS   := gatesyn
LAYOUT      := laypnr -exit
EQUIVALENCE := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.SECONDEXPANSION:

$(BUILD)/%/1_synth.v: $$($$*_RTL) $$($$*_SYNTH_SDC) $$($$*_SDC_READS) tools/synth.tcl
	@mkdir -p $(@D)
	$(call keyed,DESIGN=$* RESULTS=$(@D) RTL_FILES="$($*_RTL)" SDC_FILE=$($*_SYNTH_SDC) \
	  BLACKBOXES="$($*_BOXES)" KEEP_MODULES="$($*_KEEP)" RESET_INPUTS="$($*_RESETS)" \
	  $(SYNTHESIS) tools/synth.tcl > $(@D)/1_synth.log 2>&1)

# ----------------------------------------------------------------------------
# Floorplan and placement stages
# ----------------------------------------------------------------------------

layout_env = FLOW_DIR=flow DESIGN=$(1) BLOCK_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) \
  TILE_LEF=$(BUILD)/dec_lane/dec_lane.lef TILE_LIB=$(BUILD)/dec_lane/dec_lane_ss.lib \
  ECO_PARASITICS=$(call eco_parasitics,$(1)) \
  $(if $(wildcard tools/laypnr_stage.tcl),STAGE_HOOK=tools/laypnr_stage.tcl)

# Layout runs are pinned to their own cores.
LAYOUT_RUN = taskset -c $(LAYOUT_CORES) $(LAYOUT)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $$($$*_SDC) $$($$*_SDC_READS) $$($$*_VIEWS) $(FLOW_COMMON) $$(call block_flow,$$*)
	$(call keyed,$(call layout_env,$*) NETLIST=$< \
	  $(LAYOUT_RUN) flow/$*/floorplan.tcl > $(@D)/2_floorplan.log 2>&1)

# Each later stage goes on from the database of the one before. The top's
# stages also follow the tile's views, which timing repair reads, so that a
# tile whose outline stays the same still moves the top on.
define layout_stage
$(BUILD)/%/$(1).odb: $(BUILD)/%/$(2).odb $$$$($$$$*_SDC) $$$$($$$$*_SDC_READS) $$$$($$$$*_VIEWS) $(FLOW_COMMON) $$$$(call block_flow,$$$$*) $(4) tools/laypnr_stage.tcl
	$$(call keyed,$$(call layout_env,$$*) INPUT_DB=$$< STAGE=$(1) \
	  $$(LAYOUT_RUN) $(3) > $$(@D)/$(1).log 2>&1)
endef
$(eval $(call layout_stage,3_1_global,2_floorplan,flow/place.tcl))
$(eval $(call layout_stage,3_2_resized,3_1_global,flow/place.tcl))
$(eval $(call layout_stage,3_3_detailed,3_2_resized,flow/place.tcl))
$(eval $(call layout_stage,3_4_repaired,3_3_detailed,flow/place.tcl))
$(eval $(call layout_stage,4_1_cts,3_4_repaired,flow/clock.tcl,flow/clock.tcl flow/$$$$*/clock.tcl))
$(eval $(call layout_stage,5_1_grt,4_1_cts,flow/route.tcl,flow/route.tcl))
$(eval $(call layout_stage,5_2_route,5_1_grt,flow/route.tcl,flow/route.tcl))
$(eval $(call layout_stage,5_3_fill,5_2_route,flow/finish.tcl,flow/finish.tcl))
$(eval $(call layout_stage,6_1_eco,5_3_fill,flow/eco.tcl,flow/eco.tcl $$$$(wildcard flow/$$$$*/eco.tcl $$$$(call eco_parasitics,$$$$*)/*.spef)))
$(eval $(call layout_stage,6_final,6_1_eco,flow/finish.tcl,flow/finish.tcl))

# The run's own checks: every endpoint timed, no constraint that matches
# nothing (laypnr's STA-0349, STA-0366 and kin), legal macros and connected
# supplies.
$(BUILD)/%/3_1_global.checked: $(BUILD)/%/3_1_global.odb flow/checks.tcl
	@echo $@
	@$(call layout_env,$*) INPUT_DB=$< $(LAYOUT) flow/checks.tcl > $(@D)/3_1_checks.log 2>&1 || \
	  { grep '^check' $(@D)/3_1_checks.log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)' $(@D)/3_1_checks.log; then \
	  echo "$*: a constraint matches nothing"; exit 1; fi
	@grep '^checks' $(@D)/3_1_checks.log
	@touch $@

# ----------------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------------

# Each corner's view is written in a session of its own, from the routed tile,
# on parasitics that OpenROAD's extractor writes from the tile's DEF, as
# sign-off's does (flow/extract.tcl).
EXTRACTOR := openroad -no_splash -no_init -threads 1 -exit

$(TILE_VIEWS) &: $(BUILD)/dec_lane/6_final.odb constraints/dec_lane_view.sdc flow/views.tcl flow/extract.tcl flow/view_guard.py flow/kit.tcl
	$(call keyed,EXTRACT_DEF=$(BUILD)/dec_lane/6_final.def EXTRACT_SPEF=$(BUILD)/dec_lane/6_final.spef \
	  $(EXTRACTOR) flow/extract.tcl > $(BUILD)/dec_lane/extract.log 2>&1 && \
	for corner in SS TT FF; do \
	  FLOW_DIR=flow DESIGN=dec_lane BLOCK_DIR=$(BUILD)/dec_lane INPUT_DB=$< VIEW_SDC=constraints/dec_lane_view.sdc KIT_CORNER=$$corner \
	    VIEW_SPEF=$(BUILD)/dec_lane/6_final.spef \
	    $(LAYOUT_RUN) flow/views.tcl > $(BUILD)/dec_lane/views_$$corner.log 2>&1 || exit 1; \
	  python3 flow/view_guard.py $(BUILD)/dec_lane/dec_lane_$$(echo $$corner | tr A-Z a-z).lib >> $(BUILD)/dec_lane/views_$$corner.log || exit 1; \
	done)

# ----------------------------------------------------------------------------
# Equivalence of the netlist after global placement
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the build folder's real path with its inputs in in/. The scan
# outputs leave both sides and the scan enable is held at 0.
EQ_LIBS = $(foreach flavour,RVT LVT SLVT,$(foreach kind,INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  SIMPLE_$(flavour)_SS_nldm_211120.lib.gz AO_$(flavour)_SS_nldm_211120.lib.gz \
  OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)))

define equivalence_rule
$(BUILD)/%/$(1)/equivalent: $(BUILD)/%/$(2).odb $(BUILD)/%/1_synth.v $$$$($$$$*_RTL)
	@echo $$@
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@$$(SYNTHESIS) ref --top $$* $$(addprefix --lib ,$$(EQ_LIBS)) $$(addprefix --blackbox ,$$($$*_BOXES)) \
	  --remove-port scan_out --findings $$(@D)/in/ref.found -o $$(@D)/in/ref.v $$($$*_RTL) > $$(@D)/ref.log 2>&1
	@FLOW_DIR=flow INPUT_DB=$$< NETLIST_OUT=$$(@D)/in/placed.v $$(LAYOUT) tools/write_netlist.tcl > $$(@D)/netlist.log 2>&1
	@perl -0pe 's/\n\s*output (\[[0-9:]+\] )?scan_out;//; s/\n\s*assign scan_out(\[[0-9]+\])? = [^;]*;//g; \
	  s/,(\s*)scan_out(\s*)\)/$$$$1$$$$2)/; s/(\(|,)(\s*)scan_out,/$$$$1$$$$2/; \
	  s/\.(\w+)\(scan_out(\[[0-9]+\])?\)/.$$$$1()/g' $$(@D)/in/placed.v > $$(@D)/in/net.v
	@cp -r $$(BUILD)/$$*/1_synth_stages $$(@D)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$$*'"; \
	  echo "verilog_design2_top: '$$*'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(foreach lib,$$(EQ_LIBS),'$$(lib)'))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $$(@D)/in/ref.found; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(subst $$(space),$$(comma) ,$$(foreach clock,$$($$*_CLOCKS),'$$(clock)'))]"; \
	  $$(if $$(word 2,$$($$*_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $$(THREADS)"; \
	  $$(if $(3),echo "$(3)";) \
	  echo "budget_wall_s: 900"; } > $$(@D)/job.yaml
	@cd "$$$$(realpath $$(@D))" && $$(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	@grep -m1 'Verdict' $$(@D)/eqcheck.log
	@touch $$@
endef

# The netlist after global placement (scan stitched), and the final one. The
# top's final netlist, whose clock gates the clock stage cloned by column,
# gets no answer (tools README, section 3).
$(eval $(call equivalence_rule,eq,3_1_global))
$(eval $(call equivalence_rule,eq_final,6_final))
