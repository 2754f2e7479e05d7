# ============================================================================
# Makefile : synthesis, placement and checks of the decode stage
# ============================================================================

BUILD        := build
THREADS      ?= 4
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
# Levels
# ----------------------------------------------------------------------------

dec_lane_RTL    = $(LANE_RTL)
dec_lane_SDC    = constraints/dec_lane_func.sdc
dec_lane_BOXES  =
dec_lane_KEEP   =
dec_lane_RESETS = rst_n
dec_lane_CLOCKS = clk
dec_lane_VIEWS  =

dec_top_RTL     = $(TOP_RTL)
dec_top_SDC     = constraints/dec_top_func.sdc
dec_top_BOXES   = dec_lane
dec_top_KEEP    = dec_iso_clamp
dec_top_RESETS  = rst_n rp_rst_n
dec_top_CLOCKS  = clk rp_clk
dec_top_VIEWS   = $(BUILD)/dec_lane/dec_lane.lef $(BUILD)/dec_lane/dec_lane_ss.lib

LEVELS      := dec_lane dec_top
STAGES      := 2_floorplan 3_1_global 3_2_resized 3_3_detailed 3_4_repaired
FLOW_COMMON := flow/kit.tcl flow/pins.tcl flow/place.tcl flow/report.tcl flow/scan_stitch.tcl flow/scan_swap.tcl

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

include tools/flow.mk

# Every stage's database stays, so that a run restarts from the stage that
# changed.
.SECONDARY:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all synth floorplan place views images check-floorplan equivalence early early-top early-top-synth ci ci-function clean

all: place

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb)

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_4_repaired.odb) views

views: $(dec_top_VIEWS)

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

# Sign-off's early checks of the constraints on each level's placed DEF.
early: $(BUILD)/dec_lane/3_1_global.odb
	signoff run signoff/dec_lane.toml --early $(BUILD)/dec_lane/3_1_global.def

early-top: $(BUILD)/dec_top/3_4_repaired.odb
	signoff run signoff/dec_top.toml --early $(BUILD)/dec_top/3_4_repaired.def

# Sign-off's early checks of the top on its synthesized netlist, since CI
# places only the tile.
early-top-synth: $(BUILD)/dec_top/1_synth.v
	signoff run signoff/dec_top.toml --early $(BUILD)/dec_top/1_synth.v

# The lock, the design description and every bench run on the RTL.
ci-function:
	signoff run signoff/dec_top.toml --only lock,design,bench --out $(BUILD)/signoff/ci_function

# The continuous integration run: the bench, the tile through global
# placement with the run's own checks, its equivalence with the RTL, the
# floorplan and scan targets, and the early checks of both levels.
ci: ci-function $(BUILD)/dec_lane/3_1_global.checked equivalence check-floorplan early early-top-synth

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
