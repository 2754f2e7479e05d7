# ============================================================================
# eco.mk : laypnr stages of a functional ECO on a release's layouts
# ============================================================================

ifdef ECO_OF

ECO_LAYOUT_ENV = FLOW_DIR=flow BLOCK_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) \
  TILE_LEF=$(BUILD)/dec_lane/dec_lane.lef TILE_LIB=$(BUILD)/dec_lane/dec_lane_ss.lib \
  STAGE_HOOK=tools/laypnr_stage.tcl ECO_HOOK=tools/laypnr_eco.tcl

# ----------------------------------------------------------------------------
# Difference between the release and the patched RTL
# ----------------------------------------------------------------------------

# eqcheck with registers paired by name, the release's final netlist against
# the patched RTL: the points that differ are the register inputs that the
# change must reach. The top's copied clock gates leave it without a verdict
# (exit 2), and its report still lists the points that differ. Exit 1, a
# difference, is what is expected of both.
define eco_difference
$(BUILD)/$(1)/difference/points.txt: $(ECO_OF)/$(1)/6_final.odb $$($(1)_RTL)
	@echo $$@
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@$$(SYNTHESIS) ref --top $(1) $$(addprefix --lib ,$$(EQ_LIBS)) $$(addprefix --blackbox ,$$($(1)_BOXES)) \
	  --remove-port scan_out --findings $$(@D)/in/ref.found -o $$(@D)/in/ref.v $$($(1)_RTL) > $$(@D)/ref.log 2>&1
	@FLOW_DIR=flow INPUT_DB=$$< NETLIST_OUT=$$(@D)/in/final.v $$(LAYOUT) tools/write_netlist.tcl > $$(@D)/netlist.log 2>&1
	@perl -0pe 's/\n\s*output (\[[0-9:]+\] )?scan_out;//; s/\n\s*assign scan_out(\[[0-9]+\])? = [^;]*;//g; \
	  s/,(\s*)scan_out(\s*)\)/$$$$1$$$$2)/; s/(\(|,)(\s*)scan_out,/$$$$1$$$$2/; \
	  s/\.(\w+)\(scan_out(\[[0-9]+\])?\)/.$$$$1()/g' $$(@D)/in/final.v > $$(@D)/in/net.v
	@cp -r $(ECO_OF)/$(1)/1_synth_stages $$(@D)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(foreach lib,$$(EQ_LIBS),'$$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(subst $$(space),$$(comma) ,$$(foreach clock,$$($(1)_CLOCKS),'$$(clock)'))]"; \
	  $$(if $$(word 2,$$($(1)_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $$(THREADS)"; \
	  echo "budget_wall_s: 900"; } > $$(@D)/job.yaml
	@cd "$$$$(realpath $$(@D))" && { $$(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; echo $$$$? > exit; }
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  points = report.get("diagnosis", {}).get("failing", []); \
	  [print(point["candidate"]) for point in points]; \
	  sys.exit(0 if points else 1)' $$(@D)/report.json > $$@.part || \
	  { echo "difference $(1): no point listed (eqcheck exit $$$$(cat $$(@D)/exit)), see $$(@D)/eqcheck.log"; exit 1; }
	@mv $$@.part $$@
	@echo "difference $(1): $$$$(wc -l < $$@) register inputs differ (eqcheck exit $$$$(cat $$(@D)/exit))"
endef
$(eval $(call eco_difference,dec_lane))
$(eval $(call eco_difference,dec_top))

.PHONY: difference
difference: $(BUILD)/dec_lane/difference/points.txt $(BUILD)/dec_top/difference/points.txt

ifneq ($(ECO_GATES),)
# ----------------------------------------------------------------------------
# Metal-only change on the spare cells
# ----------------------------------------------------------------------------

# Each level's spare stage maps the gate list onto its spares in the
# release's routed database and routes the changed nets; the final stage
# then only writes the database, netlist and reports. The top's stage reads
# the ECO tile's views.
ECO_SPARE_FLOW := flow/eco_spare/map.tcl flow/kit.tcl flow/report.tcl tools/laypnr_stage.tcl tools/laypnr_eco.tcl

$(BUILD)/dec_lane/7_1_spares.odb: $(ECO_OF)/dec_lane/6_final.odb $(ECO_GATES) $(dec_lane_SDC) $(ECO_SPARE_FLOW) flow/dec_lane/setup.tcl
	@mkdir -p $(@D)
	$(call keyed,$(call ECO_LAYOUT_ENV,dec_lane) DESIGN=dec_lane INPUT_DB=$< STAGE=7_1_spares GATE_LIST=$(ECO_GATES) \
	  $(LAYOUT_RUN) flow/eco_spare/map.tcl > $(@D)/7_1_spares.log 2>&1)

$(BUILD)/dec_top/7_1_spares.odb: $(ECO_OF)/dec_top/6_final.odb $(TILE_VIEWS) $(ECO_GATES) $(dec_top_SDC) $(ECO_SPARE_FLOW) flow/dec_top/setup.tcl
	@mkdir -p $(@D)
	$(call keyed,$(call ECO_LAYOUT_ENV,dec_top) DESIGN=dec_top INPUT_DB=$< STAGE=7_1_spares GATE_LIST=$(ECO_GATES) \
	  $(LAYOUT_RUN) flow/eco_spare/map.tcl > $(@D)/7_1_spares.log 2>&1)

define eco_spare_final
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/7_1_spares.odb $($(1)_SDC) flow/finish.tcl flow/kit.tcl flow/report.tcl flow/$(1)/setup.tcl
	$$(call keyed,$$(call ECO_LAYOUT_ENV,$(1)) DESIGN=$(1) INPUT_DB=$$< STAGE=6_final \
	  $$(LAYOUT_RUN) flow/finish.tcl > $$(@D)/6_final.log 2>&1)
endef
$(eval $(call eco_spare_final,dec_lane))
$(eval $(call eco_spare_final,dec_top))

else
# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

# The patched RTL's netlist gets the routed tile's flop cells and scan chain,
# so that the patch step sees only the changed logic.
$(BUILD)/dec_lane/patch_target.v: $(ECO_OF)/dec_lane/6_final.odb $(BUILD)/dec_lane/1_synth.v flow/eco_patch/scan_chains.tcl flow/eco_patch/scan_target.tcl flow/kit.tcl
	$(call keyed,FLOW_DIR=flow INPUT_DB=$< CHAIN_FILE=$(@D)/scan_chain.txt \
	  $(LAYOUT_RUN) flow/eco_patch/scan_chains.tcl > $(@D)/scan_chain.log 2>&1 && \
	FLOW_DIR=flow DESIGN=dec_lane NETLIST=$(BUILD)/dec_lane/1_synth.v CHAIN_FILE=$(@D)/scan_chain.txt NETLIST_OUT=$@ \
	  $(LAYOUT_RUN) flow/eco_patch/scan_target.tcl > $(@D)/patch_target.log 2>&1)

ECO_TILE_FLOW := flow/eco_patch/tile.tcl flow/kit.tcl flow/report.tcl flow/dec_lane/setup.tcl tools/laypnr_stage.tcl tools/laypnr_eco.tcl

$(BUILD)/dec_lane/7_1_patch.odb: $(ECO_OF)/dec_lane/6_final.odb $(BUILD)/dec_lane/patch_target.v $(dec_lane_SDC) $(ECO_TILE_FLOW)
	$(call keyed,$(call ECO_LAYOUT_ENV,dec_lane) DESIGN=dec_lane INPUT_DB=$< STAGE=7_1_patch PATCH_NETLIST=$(BUILD)/dec_lane/patch_target.v \
	  $(LAYOUT_RUN) flow/eco_patch/tile.tcl > $(@D)/7_1_patch.log 2>&1)

$(BUILD)/dec_lane/7_2_route.odb: $(BUILD)/dec_lane/7_1_patch.odb $(dec_lane_SDC) $(ECO_TILE_FLOW)
	$(call keyed,$(call ECO_LAYOUT_ENV,dec_lane) DESIGN=dec_lane INPUT_DB=$< STAGE=7_2_route \
	  $(LAYOUT_RUN) flow/eco_patch/tile.tcl > $(@D)/7_2_route.log 2>&1)

$(BUILD)/dec_lane/6_final.odb: $(BUILD)/dec_lane/7_2_route.odb $(dec_lane_SDC) flow/finish.tcl flow/kit.tcl flow/report.tcl flow/dec_lane/setup.tcl
	$(call keyed,$(call ECO_LAYOUT_ENV,dec_lane) DESIGN=dec_lane INPUT_DB=$< STAGE=6_final \
	  $(LAYOUT_RUN) flow/finish.tcl > $(@D)/6_final.log 2>&1)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's own layout stays as in the release. Its ECO stage reads it with
# the ECO tile's views and writes it out, with the edits of
# flow/eco_patch/top.tcl where a report shows that the top must change.
$(BUILD)/dec_top/6_final.odb: $(ECO_OF)/dec_top/6_final.odb $(TILE_VIEWS) $(dec_top_SDC) flow/eco_patch/top.tcl flow/finish.tcl flow/kit.tcl flow/report.tcl flow/dec_top/setup.tcl
	@mkdir -p $(@D)
	$(call keyed,$(call ECO_LAYOUT_ENV,dec_top) DESIGN=dec_top INPUT_DB=$< STAGE=6_final \
	  $(LAYOUT_RUN) flow/eco_patch/top.tcl > $(@D)/6_final.log 2>&1)

endif
endif
