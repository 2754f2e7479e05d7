# ============================================================================
# Makefile : synthesis, placement and checks of the decode stage
# ============================================================================

BUILD        := build
THREADS      ?= 8
LAYOUT_CORES ?= 0-$(shell echo $$(($(THREADS) - 1)))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

space := $(subst ,, )
comma := ,

# ----------------------------------------------------------------------------
# RTL of each level
# ----------------------------------------------------------------------------

# The file lists come from the design descriptions where they exist. RTL_DIR
# points the flow at another set of sources of the same modules.
WRAPPERS  := rtl/dec_clock_gate.sv rtl/dec_iso_clamp.sv rtl/dec_reset_sync.sv rtl/dec_sync.sv
RTL_DIR   ?= rtl
json_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
LANE_RTL  ?= $(or $(if $(filter rtl,$(RTL_DIR)),$(call json_files,designs/dec_lane.json)), \
               $(WRAPPERS) $(sort $(wildcard $(RTL_DIR)/dec_lane*.sv)))
TOP_RTL   ?= $(or $(if $(filter rtl,$(RTL_DIR)),$(call json_files,design.json)), \
               $(sort $(WRAPPERS) $(filter-out $(WRAPPERS),$(wildcard $(RTL_DIR)/*.sv))))

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# One layout of each level serves both grades (specification section 16.2).
# It is implemented at LAYOUT_GRADE and signed off at every grade, each by its
# own configurations: dec_lane and dec_top at 900 MHz, dec_lane_1ghz and
# dec_top_1ghz at 1.0 GHz. A grade's constraints are those of
# constraints/GRADE, which read constraints/grades.sdc and the mode's file.
GRADES       := 900mhz 1ghz
LAYOUT_GRADE ?= 1ghz

# Synthesis maps each level for the 900 MHz grade's budgets, and the layout's
# repair takes it to 1.0 GHz where the placed paths need it. Mapped for
# 1.0 GHz, the tile's netlist grew by 11 um2, to 61.4 % of its fixed core
# against the specification's 60 % within one point.
SYNTH_GRADE  ?= 900mhz
grade_suffix  = $(if $(filter 1ghz,$(1)),_1ghz)
grade_configs = $(foreach grade,$(GRADES),dec_lane$(call grade_suffix,$(grade)) dec_top$(call grade_suffix,$(grade)))

# Every file that a level's constraints read, for the content keys
sdc_reads = constraints/grades.sdc constraints/$(1)_func.sdc

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

dec_lane_RTL    = $(LANE_RTL)
dec_lane_SDC    = constraints/$(LAYOUT_GRADE)/dec_lane_func.sdc
dec_lane_SYNTH_SDC = constraints/$(SYNTH_GRADE)/dec_lane_func.sdc
dec_lane_SDC_READS = $(call sdc_reads,dec_lane)
dec_lane_BOXES  =
dec_lane_KEEP   =
dec_lane_RESETS = rst_n
dec_lane_CLOCKS = clk
dec_lane_VIEWS  =

dec_top_RTL     = $(TOP_RTL)
dec_top_SDC     = constraints/$(LAYOUT_GRADE)/dec_top_func.sdc
dec_top_SYNTH_SDC = constraints/$(SYNTH_GRADE)/dec_top_func.sdc
dec_top_SDC_READS = $(call sdc_reads,dec_top)
dec_top_BOXES   = dec_lane
dec_top_KEEP    = dec_iso_clamp
dec_top_RESETS  = rst_n rp_rst_n
dec_top_CLOCKS  = clk rp_clk
dec_top_VIEWS   = $(TILE_VIEWS)

TILE_VIEWS  := $(foreach view,dec_lane.lef dec_lane_ss.lib dec_lane_tt.lib dec_lane_ff.lib,$(BUILD)/dec_lane/$(view))
LEVELS      := dec_lane dec_top
STAGES      := 2_floorplan 3_1_global 3_2_resized 3_3_detailed 3_4_repaired 4_1_cts 5_1_grt 5_2_route 5_3_fill 6_1_eco 6_final
FLOW_COMMON := flow/kit.tcl flow/pins.tcl flow/place.tcl flow/report.tcl flow/legalize.tcl flow/scan_stitch.tcl flow/scan_swap.tcl flow/spares.tcl

# A block's own scripts up to placement. Its clock tree and ECO scripts count
# only from their own stages on.
block_flow   = $(filter-out flow/$(1)/clock.tcl flow/$(1)/eco.tcl,$(wildcard flow/$(1)/*.tcl))

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage runs again only if the contents of its inputs changed: where make
# finds a newer input, the recipe compares their digest with the one kept
# beside the target, and only touches the target if they agree.
keyed = @key=$$(cat $(filter-out %.key,$^) | sha256sum | cut -d' ' -f1); \
  if [ -e $@ ] && [ "$$(cat $@.key 2>/dev/null)" = "$$key" ]; then \
    echo "$@ unchanged"; touch $@; \
  else \
    echo "$@"; $(strip $(1)) || { echo "$@ failed, see its log"; exit 1; }; echo $$key > $@.key; \
  fi

# The open ECO's gate list, if it has one, makes it a metal-only ECO. It is
# known before the includes, whose file lists depend on it.
ECO_GATES := $(if $(ECO),$(wildcard eco/$(ECO)/gates.txt))

include tools/flow.mk
include tools/checks.mk
include scripts/checks.mk
include tools/sta.mk
include tools/handoff.mk
include eco/eco.mk
include tools/eco.mk

# Every stage's database stays, so that a run restarts from the stage that
# changed.
.SECONDARY:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: signoff all synth floorplan place views final eco dec_lane dec_top images pictures readme-image spare-image check-floorplan equivalence equivalence-final early early-top early-top-synth ci ci-function clean

all: final

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb)

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_4_repaired.odb)

views: $(TILE_VIEWS)

# Each level from its RTL to the final DEF and GDS, the tile with its views.
dec_lane: $(BUILD)/dec_lane/6_final.gds $(TILE_VIEWS)

dec_top: $(BUILD)/dec_top/6_final.gds $(if $(filter build,$(BUILD)),signoff/dec_top_power.toml)

# The bump map's feed points, which the floorplan writes, stand in sign-off's
# configuration of the top. A build in another folder leaves it alone, since
# that configuration reads the layout in build.
signoff/dec_top_power.toml: $(BUILD)/dec_top/2_floorplan.odb
	@cmp -s $(BUILD)/dec_top/dec_top_power.toml $@ || { cp $(BUILD)/dec_top/dec_top_power.toml $@; echo "$@ updated"; }

final: dec_lane dec_top

# The timing ECO on each level's routed database, with the DEF and GDS that
# follow from it. It reads the SS.spef and FF.spef of a sign-off run on the
# same layout, by default the level's whole run, or the parasitics folder
# that ECO_PARASITICS names.
eco_parasitics = $(or $(ECO_PARASITICS),$(BUILD)/signoff/$(1)/parasitics)

eco: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_1_eco.odb $(BUILD)/$(level)/6_final.gds)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The routed DEF is streamed with the platform's layer map and merged with the
# cells' GDS, the top's with the tile's own. The flow's pins keep datatype
# 251, which the kit's checks read, so none are copied to another datatype.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS  := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

dec_lane_GDS_LEFS  = $(CELL_LEFS)
dec_lane_GDS_CELLS = $(CELL_GDS)
dec_top_GDS_LEFS   = $(CELL_LEFS) $(BUILD)/dec_lane/dec_lane.lef
dec_top_GDS_CELLS  = $(CELL_GDS) $(BUILD)/dec_lane/6_final.gds

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/stream.py $$($$*_GDS_CELLS) $$($$*_GDS_LEFS)
	$(call keyed,klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/$*/6_final.def \
	  -rd lef_files="$($*_GDS_LEFS)" -rd gds_files="$($*_GDS_CELLS)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out_file=$@ > $(@D)/6_final.gds.log 2>&1)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.png)

# The README's picture of the routed top, small enough to commit.
readme-image: $(BUILD)/dec_top/6_final.odb flow/image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/dec_top/6_final.def IMAGE_PNG=doc/images/dec_top.png \
	  IMAGE_WIDTH=1000 EXTRA_LEFS=$(BUILD)/dec_lane/dec_lane.lef \
	  openroad -exit flow/image.tcl > $(BUILD)/dec_top/readme_image.log 2>&1

# The routed top with the spare groups of both levels marked, top's red and
# tiles' green.
# In a metal-only ECO's build the picture also marks the spares in use.
spare-image: $(BUILD)/dec_top/6_final.gds $(BUILD)/dec_lane/6_final.def flow/spare_image.py
	@mkdir -p doc/images
	$(or $(PYTHON_EXE),python3) flow/spare_image.py --gds $(BUILD)/dec_top/6_final.gds --top-def $(BUILD)/dec_top/6_final.def \
	  --tile-def $(BUILD)/dec_lane/6_final.def --png doc/images/dec_top$(if $(ECO),_$(ECO))_spares.png \
	  $(if $(ECO_GATES),--top-used $(BUILD)/dec_top/spares_used.txt --tile-used $(BUILD)/dec_lane/spares_used.txt)

# Pictures of every stage's DEF, without the grid unless GRID=1.
images: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(BUILD)/$(level)/$(stage).png))

$(BUILD)/%.png: $(BUILD)/%.odb flow/image.tcl
	@echo $@
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$*.def IMAGE_PNG=$@ $(if $(GRID),IMAGE_GRID=1) \
	  EXTRA_LEFS="$(if $(filter dec_top/%,$*),$(BUILD)/dec_lane/dec_lane.lef)" \
	  openroad -exit flow/image.tcl > $(BUILD)/$*.png.log 2>&1

# Floorplan and scan targets: the tile after global placement, the top once
# repaired.
check-floorplan: $(BUILD)/dec_lane/3_1_global.odb
	@echo $@
	@CHECK_DESIGN=dec_lane CHECK_DEF=$(BUILD)/dec_lane/3_1_global.def \
	  openroad -exit scripts/check_floorplan.tcl > $(BUILD)/dec_lane/check_floorplan.log 2>&1 || \
	  { grep -E 'FAIL|checked' $(BUILD)/dec_lane/check_floorplan.log; exit 1; }
	@grep -E 'checked' $(BUILD)/dec_lane/check_floorplan.log

check-floorplan-top: $(BUILD)/dec_top/3_4_repaired.odb
	@echo $@
	@CHECK_DESIGN=dec_top CHECK_DEF=$(BUILD)/dec_top/3_4_repaired.def CHECK_LEFS=$(BUILD)/dec_lane/dec_lane.lef \
	  openroad -exit scripts/check_floorplan.tcl > $(BUILD)/dec_top/check_floorplan.log 2>&1 || \
	  { grep -E 'FAIL|checked' $(BUILD)/dec_top/check_floorplan.log; exit 1; }
	@grep -E 'checked' $(BUILD)/dec_top/check_floorplan.log

equivalence: $(BUILD)/dec_lane/eq/equivalent

# The final netlists of both levels against the RTL
equivalence-final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/eq_final/equivalent)

# Sign-off's early checks of the constraints on each level's placed DEF, at
# both speed grades.
early: $(BUILD)/dec_lane/3_1_global.odb
	$(foreach grade,$(GRADES),signoff run signoff/dec_lane$(call grade_suffix,$(grade)).toml --early $(BUILD)/dec_lane/3_1_global.def \
	  --out $(BUILD)/signoff/dec_lane$(call grade_suffix,$(grade)).early &&) true

early-top: $(BUILD)/dec_top/3_4_repaired.odb
	$(foreach grade,$(GRADES),signoff run signoff/dec_top$(call grade_suffix,$(grade)).toml --early $(BUILD)/dec_top/3_4_repaired.def \
	  --out $(BUILD)/signoff/dec_top$(call grade_suffix,$(grade)).early &&) true

# Sign-off's early checks of the top on its synthesized netlist, since CI
# places only the tile.
early-top-synth: $(BUILD)/dec_top/1_synth.v
	$(foreach grade,$(GRADES),signoff run signoff/dec_top$(call grade_suffix,$(grade)).toml --early $(BUILD)/dec_top/1_synth.v \
	  --out $(BUILD)/signoff/dec_top$(call grade_suffix,$(grade)).early &&) true

# The lock, the design description, every bench run on the RTL, coverage and
# mutants at the top, and the mutants of the tile, tested where it stands.
ci-function:
	signoff run signoff/dec_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top
	signoff run signoff/dec_lane.toml --only lock,design,mutants --out $(BUILD)/signoff/ci_lane

# The continuous integration run: the bench, the tile through global
# placement with the run's own checks, its equivalence with the RTL, the
# floorplan and scan targets, and the early checks of both levels.
CI_STEPS := ci-function $(BUILD)/dec_lane/3_1_global.checked equivalence check-floorplan early early-top-synth abstract-test

# Each step runs even when an earlier one failed, and the last line counts
# them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The hand-off views from the signed-off databases and sign-off's outputs,
# the checks of the models and clamps, and the manifest.
handoff: $(HANDOFF_DIR)/MANIFEST

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from its RTL to GDS with its ECO stage and the clamp list; a
# whole sign-off run of the tile and then of the top at each speed grade, one
# at a time, all four on the same layouts; the project's own checks at each
# grade, and the spare check of the layouts.
# Every part runs even when an earlier one failed, and the last line counts
# them.
SIGNOFF_CORES ?= 8
grade_period   = $(if $(filter 1ghz,$(1)),1.0,1.111)

signoff: final $(CLAMP_BUILT)
	@passed=0; failed=0; \
	for config in $(grade_configs); do \
	  echo "=== signoff $$config"; \
	  if signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) --record; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== signoff $$config failed"; fi; \
	done; \
	for step in $(foreach grade,$(GRADES),netlist-checks:$(grade) layout-checks:$(grade)) check-spares:; do \
	  target=$${step%%:*}; grade=$${step#*:}; \
	  case $$grade in 1ghz) vars="GRADE=1ghz NETLIST_PERIOD=$(call grade_period,1ghz)";; 900mhz) vars="GRADE=900mhz NETLIST_PERIOD=$(call grade_period,900mhz)";; *) vars="";; esac; \
	  echo "=== $$target $$grade"; \
	  if $(MAKE) --no-print-directory -k $$target $$vars; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$target $$grade failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
