# ============================================================================
# handoff.mk : hand-off views, their checks and the manifest
# ============================================================================

ifndef FLAT_LIBERTY
$(error scripts/checks.mk must be included ahead of tools/handoff.mk)
endif

HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_WORK  := $(HANDOFF_DIR)/work
HANDOFF_MODES := func narrow shift

# Sign-off runs whose final netlists and parasitics are handed off, by
# default each level's whole run
HANDOFF_LANE_SIGNOFF ?= $(BUILD)/signoff/dec_lane
HANDOFF_TOP_SIGNOFF  ?= $(BUILD)/signoff/dec_top

# laypnr writes every model. OpenSTA's write_timing_model gave one value for
# the earliest and latest clock to output, 20 to 48 ps above flat timing in
# narrow mode, and scalar constraints. The models are written with joint
# inputs off, as flat timing is: with them on, release 2.0's narrow models
# read win_valid's setup 8.0 ps and hold 20.4 ps above flat timing at SS.
HANDOFF_TIMER = env FLAT_TIMER_SETUP='set_joint_inputs 0' taskset -c $(LAYOUT_CORES) laypnr -threads $(THREADS) -exit

# With its joint-input term on, laypnr reads narrow mode 162 ps worse than
# OpenSTA (README.rst, section 4), so the flat side of the model check times
# narrow mode in sta, where sign-off's own timer agrees.
HANDOFF_CHECK_TIMER        = $(HANDOFF_TIMER)
HANDOFF_CHECK_TIMER_narrow = sta -no_init -no_splash -exit
check_timer                = $(or $(HANDOFF_CHECK_TIMER_$(1)),$(HANDOFF_CHECK_TIMER))

lower = $(shell echo $(1) | tr A-Z a-z)

.PHONY: handoff handoff-views handoff-check-models handoff-check-clamps check-clamps clamp-list

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,$(HANDOFF_DIR)/dec_top_$(mode)_$(corner).lib))
HANDOFF_TILE   := $(foreach name,dec_lane.gds dec_lane.lef dec_lane_ss.lib dec_lane_tt.lib dec_lane_ff.lib \
  dec_lane.v dec_lane_pg.v dec_lane_ss.spef dec_lane_tt.spef dec_lane_ff.spef,$(HANDOFF_DIR)/$(name))
HANDOFF_TOP    := $(foreach name,dec_top.gds dec_top.lef dec_top.v dec_top_pg.v dec_top_ss.spef dec_top_tt.spef dec_top_ff.spef,$(HANDOFF_DIR)/$(name))
HANDOFF_SDC    := $(foreach grade,$(GRADES),$(foreach name,dec_top_func dec_top_narrow dec_top_shift dec_lane_func dec_lane_shift,$(HANDOFF_DIR)/sdc/$(grade)/$(name).sdc))
HANDOFF_OTHER  := $(foreach name,dec_top.upf dec_top_clamps.txt dec_lane_spares.txt dec_top_spares.txt runs.rst signoff.csv \
  $(if $(ECO_GATES),dec_lane_spares_used.txt dec_top_spares_used.txt),$(HANDOFF_DIR)/$(name))
HANDOFF_FILES  := $(HANDOFF_TOP) $(HANDOFF_TILE) $(HANDOFF_MODELS) $(HANDOFF_SDC) $(HANDOFF_OTHER)

handoff-views: $(HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Copies of the signed-off layouts and sign-off's outputs
# ----------------------------------------------------------------------------

# The layouts are taken as they stand and never rebuilt from here, so that
# they stay the ones that the sign-off runs read. The manifest holds each
# level's DEF to the one in its run's report. The top's GDS already holds
# the tile's, merged into each of its eight instances.
$(HANDOFF_DIR)/dec_top.gds: $(HANDOFF_TOP_SIGNOFF)/report.json
	@mkdir -p $(@D)
	cp $(BUILD)/dec_top/6_final.gds $@

$(HANDOFF_DIR)/dec_lane.gds: $(HANDOFF_LANE_SIGNOFF)/report.json
	@mkdir -p $(@D)
	cp $(BUILD)/dec_lane/6_final.gds $@

$(HANDOFF_DIR)/dec_lane.lef: $(HANDOFF_LANE_SIGNOFF)/report.json
	@mkdir -p $(@D)
	cp $(BUILD)/dec_lane/dec_lane.lef $@

$(HANDOFF_DIR)/dec_lane_%.lib: $(HANDOFF_LANE_SIGNOFF)/report.json
	@mkdir -p $(@D)
	cp $(BUILD)/dec_lane/dec_lane_$*.lib $@

$(HANDOFF_DIR)/dec_lane.v: $(HANDOFF_LANE_SIGNOFF)/layout/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dec_lane_pg.v: $(HANDOFF_LANE_SIGNOFF)/layout/final.pg.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dec_top.v: $(HANDOFF_TOP_SIGNOFF)/layout/final.v
	@mkdir -p $(@D)
	cp $< $@

# The parasitics that sign-off read at each corner. ASAP7 has one set of
# extraction rules, so the three files of a level hold the same values.
$(HANDOFF_DIR)/dec_lane_%.spef: $(HANDOFF_LANE_SIGNOFF)/parasitics/$$(shell echo % | tr a-z A-Z).spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/dec_top_%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/$$(shell echo % | tr a-z A-Z).spef
	@mkdir -p $(@D)
	cp $< $@

# Each mode's constraints at each speed grade written out as plain SDC, with
# the port budgets' reference resolved on the routed layout. $(1) level,
# $(2) mode, $(3) grade.
define handoff_sdc
$(HANDOFF_DIR)/sdc/$(3)/$(1)_$(2).sdc: $(HANDOFF_$(if $(filter dec_top,$(1)),TOP,LANE)_SIGNOFF)/report.json constraints/$(3)/$(1)_$(2).sdc \
  constraints/$(1)_$(2).sdc constraints/dec_top_func.sdc constraints/grades.sdc flow/handoff/sdc.tcl flow/kit.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	FLOW_DIR=flow INPUT_DB=$(BUILD)/$(1)/6_final.odb MODE_SDC=constraints/$(3)/$(1)_$(2).sdc SDC_OUT=$$@ \
	  TILE_LIB=$(if $(filter dec_top,$(1)),$(BUILD)/dec_lane/dec_lane_ss.lib) \
	  $(HANDOFF_TIMER) flow/handoff/sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log 2>&1 \
	  || { rm -f $$@; tail -5 $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(foreach mode,func narrow shift,$(eval $(call handoff_sdc,dec_top,$(mode),$(grade)))))
$(foreach grade,$(GRADES),$(foreach mode,func shift,$(eval $(call handoff_sdc,dec_lane,$(mode),$(grade)))))

$(HANDOFF_DIR)/dec_top.upf: upf/dec_top.upf
	@mkdir -p $(@D)
	cp $< $@

# The spare inventories, written by the spare check of the same layouts
$(HANDOFF_DIR)/dec_lane_spares.txt $(HANDOFF_DIR)/dec_top_spares.txt &: $(HANDOFF_LANE_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json scripts/check_spares.py
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory check-spares
	cp $(BUILD)/dec_lane/spares.txt $(HANDOFF_DIR)/dec_lane_spares.txt
	cp $(BUILD)/dec_top/spares.txt $(HANDOFF_DIR)/dec_top_spares.txt

# A metal-only ECO's lists of the spares that it put to use
$(HANDOFF_DIR)/%_spares_used.txt: $(BUILD)/%/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/$*/spares_used.txt $@

$(HANDOFF_DIR)/runs.rst: runs/README.rst
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/signoff.csv: runs/signoff.csv
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Top abstract and netlist with supply pins
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/dec_top.lef $(HANDOFF_DIR)/dec_top_pg.v &: $(HANDOFF_TOP_SIGNOFF)/report.json flow/handoff/abstract.tcl flow/kit.tcl
	@mkdir -p $(HANDOFF_WORK)
	FLOW_DIR=flow TILE_LEF=$(BUILD)/dec_lane/dec_lane.lef INPUT_DB=$(BUILD)/dec_top/6_final.odb ABSTRACT_LEF=$(HANDOFF_DIR)/dec_top.lef \
	  SUPPLY_NETLIST=$(HANDOFF_DIR)/dec_top_pg.v $(HANDOFF_TIMER) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }

# ----------------------------------------------------------------------------
# Top timing models
# ----------------------------------------------------------------------------

# One session for each mode and corner, from both routed netlists with that
# corner's parasitics. A model holds no period, so one model of each mode and
# corner serves both speed grades; it is written and checked with the
# constraints of HANDOFF_MODEL_GRADE. $(1) mode, $(2) corner.
HANDOFF_MODEL_GRADE ?= 900mhz

define handoff_model
$(HANDOFF_DIR)/dec_top_$(1)_$(call lower,$(2)).lib: $(HANDOFF_DIR)/dec_top.v $(HANDOFF_DIR)/dec_lane.v \
  $(HANDOFF_TOP_SIGNOFF)/parasitics/$(2).spef $(HANDOFF_LANE_SIGNOFF)/parasitics/$(2).spef \
  constraints/$(HANDOFF_MODEL_GRADE)/dec_top_$(1).sdc constraints/dec_top_$(1).sdc constraints/dec_top_func.sdc constraints/grades.sdc flow/handoff/model.tcl \
  scripts/handoff/anchor_models.py scripts/handoff/check_models.tcl \
  $(foreach flavour,RVT LVT SLVT,$(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(2)_nldm_220123.lib)
	@mkdir -p $(HANDOFF_WORK)
	@echo $$@
	@MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_LIBERTY=$(FLAT_LIBERTY) MODEL_SDC=constraints/$(HANDOFF_MODEL_GRADE)/dec_top_$(1).sdc \
	  TOP_NETLIST=$(HANDOFF_DIR)/dec_top.v TILE_NETLIST=$(HANDOFF_DIR)/dec_lane.v \
	  TOP_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(2).spef TILE_SPEF=$(HANDOFF_LANE_SIGNOFF)/parasitics/$(2).spef \
	  MODEL_LIB=$$@ $(HANDOFF_TIMER) flow/handoff/model.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -5 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1; }
	@$$(call anchor_model,$(1),$(2),$$@)
endef

# The model writer's setup and hold tables that read more than 1 ps below
# flat timing at the check's operating point are raised to it
# (scripts/handoff/anchor_models.py), from a model check of the model as
# written, in work/anchor. The model check proper runs afterwards on the
# result. $(1) mode, $(2) corner, $(3) model.
anchor_model = mkdir -p $(HANDOFF_WORK)/anchor && run=$(HANDOFF_WORK)/anchor/$(1)_$(2) && \
  anchor_env="CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBERTY=$(FLAT_LIBERTY) CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
    CHECK_TABLE=$$run.flat CHECK_SDC=constraints/$(HANDOFF_MODEL_GRADE)/dec_top_$(1).sdc \
    CHECK_TOP_NETLIST=$(HANDOFF_DIR)/dec_top.v CHECK_TILE_NETLIST=$(HANDOFF_DIR)/dec_lane.v \
    CHECK_TOP_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(2).spef CHECK_TILE_SPEF=$(HANDOFF_LANE_SIGNOFF)/parasitics/$(2).spef \
    CHECK_MODEL=$(3)" && \
  { env $$anchor_env CHECK_SIDE=flat $(call check_timer,$(1)) scripts/handoff/check_models.tcl > $$run.flat.log 2>&1 || \
    { rm -f $(3); echo "$(3): the flat side failed, see $$run.flat.log"; exit 1; }; } && \
  { env $$anchor_env CHECK_SIDE=model $(call check_timer,$(1)) scripts/handoff/check_models.tcl > $$run.log 2>&1; \
    [ -s $$run.diff ] || { rm -f $(3); echo "$(3): no comparison, see $$run.log"; exit 1; }; } && \
  python3 scripts/handoff/anchor_models.py --diff $$run.diff --label "$(1) $(2)" $(3) > $$run.anchor.txt || \
    { rm -f $(3); cat $$run.anchor.txt; exit 1; }
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,$(eval $(call handoff_model,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Model check against flat timing
# ----------------------------------------------------------------------------

# Each model against flat timing of the handed-off netlists and parasitics,
# with the handed-off constraints. The tolerance is the specification's.
HANDOFF_CHECK_MODES   ?= $(HANDOFF_MODES)
HANDOFF_CHECK_CORNERS ?= SS TT FF
HANDOFF_TOLERANCE_PS  := 4

# Inputs that a mode's model must carry
HANDOFF_REQUIRED_shift := scan_en

check_env = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBERTY=$(FLAT_LIBERTY) CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) CHECK_REQUIRED="$(HANDOFF_REQUIRED_$(1))" \
  CHECK_TABLE=$(HANDOFF_WORK)/check/$(1)_$(2).flat CHECK_SDC=constraints/$(HANDOFF_MODEL_GRADE)/dec_top_$(1).sdc \
  CHECK_TOP_NETLIST=$(HANDOFF_DIR)/dec_top.v CHECK_TILE_NETLIST=$(HANDOFF_DIR)/dec_lane.v \
  CHECK_TOP_SPEF=$(HANDOFF_DIR)/dec_top_$(call lower,$(2)).spef CHECK_TILE_SPEF=$(HANDOFF_DIR)/dec_lane_$(call lower,$(2)).spef \
  CHECK_MODEL=$(HANDOFF_DIR)/dec_top_$(1)_$(call lower,$(2)).lib

# $(1) mode, $(2) corner
check_one = run=$(HANDOFF_WORK)/check/$(1)_$(2); \
  { env $(call check_env,$(1),$(2)) CHECK_SIDE=flat $(call check_timer,$(1)) scripts/handoff/check_models.tcl > $$run.flat.log 2>&1 && \
    env $(call check_env,$(1),$(2)) CHECK_SIDE=model $(call check_timer,$(1)) scripts/handoff/check_models.tcl > $$run.log 2>&1; } || status=1; \
  grep -hE '^FAIL' $$run.flat.log $$run.log 2>/dev/null | head -5; \
  grep -hE '^$(1) ' $$run.log 2>/dev/null >> $(HANDOFF_DIR)/model_check.txt || { echo "FAIL $(1) $(2): no result, see $$run.flat.log"; status=1; };

handoff-check-models: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(foreach flavour,RVT LVT SLVT,$(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
	@rm -rf $(HANDOFF_WORK)/check && mkdir -p $(HANDOFF_WORK)/check
	@printf '%-6s  %-6s  %5s  %s\n' mode corner ports "largest difference of each arc in ps, model less flat, and its port" > $(HANDOFF_DIR)/model_check.txt
	@status=0; \
	$(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call check_one,$(mode),$(corner)))) \
	cat $(HANDOFF_DIR)/model_check.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Clamp list and its check
# ----------------------------------------------------------------------------

CLAMP_LIST  := signoff/dec_top_clamps.txt
CLAMP_BUILT := $(BUILD)/dec_top/dec_top_clamps.txt

# $(1) netlist, $(2) list written, $(3) committed list or empty, $(4) log,
# $(5) the tile's slow view
clamp_run = CLAMP_UPF=upf/dec_top.upf CLAMP_NETLIST=$(1) CLAMP_TILE_LIB=$(5) CLAMP_TOP=dec_top \
  CLAMP_OUT=$(2) CLAMP_COMMITTED=$(3) $(HANDOFF_TIMER) scripts/handoff/clamps.tcl > $(4) 2>&1

# The list is written from the layout's final netlist ahead of sign-off, whose
# [[rebuilt]] entry holds the committed copy equal to it.
$(CLAMP_BUILT): $(BUILD)/dec_top/6_final.v $(BUILD)/dec_lane/dec_lane_ss.lib upf/dec_top.upf scripts/handoff/clamps.tcl
	@$(call clamp_run,$<,$@,,$(@D)/clamps.log,$(BUILD)/dec_lane/dec_lane_ss.lib) || { grep '^FAIL' $(@D)/clamps.log; rm -f $@; exit 1; }
	@grep -E '^PASS' $(@D)/clamps.log

$(HANDOFF_DIR)/dec_top_clamps.txt: $(CLAMP_BUILT)
	@mkdir -p $(@D)
	cp $< $@

# The list, the UPF and sign-off's final netlist agree, and the committed
# list is the one that the netlist gives.
handoff-check-clamps: $(HANDOFF_DIR)/dec_top.v $(HANDOFF_DIR)/dec_lane_ss.lib
	@mkdir -p $(HANDOFF_WORK)
	@$(call clamp_run,$(HANDOFF_DIR)/dec_top.v,$(HANDOFF_WORK)/clamps_check.txt,$(CLAMP_LIST),$(HANDOFF_WORK)/clamps_check.log,$(HANDOFF_DIR)/dec_lane_ss.lib); \
	  status=$$?; grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/clamps_check.log | tee $(HANDOFF_DIR)/clamp_check.txt | grep . || \
	  { echo "FAIL clamps: no result, see $(HANDOFF_WORK)/clamps_check.log"; exit 1; }; exit $$status

# The list, the UPF and the layout's final netlist agree, and the committed
# list is the one that the netlist gives.
check-clamps: $(BUILD)/dec_top/6_final.v $(BUILD)/dec_lane/dec_lane_ss.lib upf/dec_top.upf scripts/handoff/clamps.tcl
	@echo $@
	@$(call clamp_run,$<,$(BUILD)/dec_top/clamps_check.txt,$(CLAMP_LIST),$(BUILD)/dec_top/clamps_check.log,$(BUILD)/dec_lane/dec_lane_ss.lib); \
	  status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/dec_top/clamps_check.log | grep . || \
	  { echo "FAIL clamps: no result, see $(BUILD)/dec_top/clamps_check.log"; exit 1; }; exit $$status

# The committed list, renewed from the layout's netlist
clamp-list: $(CLAMP_BUILT)
	@cmp -s $< $(CLAMP_LIST) || { cp $< $(CLAMP_LIST); echo "$(CLAMP_LIST) updated"; }

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) scripts/handoff/manifest.py
	@$(MAKE) --no-print-directory handoff-check-models handoff-check-clamps
	@python3 scripts/handoff/manifest.py --dir $(HANDOFF_DIR) --build $(BUILD) \
	  --lane-signoff $(HANDOFF_LANE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	  $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) model_check.txt clamp_check.txt
