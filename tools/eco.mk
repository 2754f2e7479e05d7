# ============================================================================
# eco.mk : laypnr stages of a functional ECO on a release's layouts
# ============================================================================

ifdef ECO_OF

ECO_LAYOUT_ENV = FLOW_DIR=flow BLOCK_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) \
  TILE_LEF=$(BUILD)/dec_lane/dec_lane.lef TILE_LIB=$(BUILD)/dec_lane/dec_lane_ss.lib \
  STAGE_HOOK=tools/laypnr_stage.tcl ECO_HOOK=tools/laypnr_eco.tcl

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
