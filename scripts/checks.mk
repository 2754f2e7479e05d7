# ============================================================================
# checks.mk : flat timing, combined IR drop and Vt mix checks
# ============================================================================

CHECKS_DIR   := $(BUILD)/checks_sta
CHECKS_DEMO  := $(CHECKS_DIR)/demo

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each level's sign-off folder holds its final netlist, its parasitics by
# corner, its report and its voltage files. Point these at another folder to
# check an earlier layout.
LANE_SIGNOFF ?= $(BUILD)/signoff/dec_lane
TOP_SIGNOFF  ?= $(BUILD)/signoff/dec_top

FLAT_TILE_NETLIST    ?= $(LANE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST     ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_TILE_PARASITICS ?= $(LANE_SIGNOFF)/parasitics
FLAT_TOP_PARASITICS  ?= $(TOP_SIGNOFF)/parasitics
FLAT_MODES           ?= func narrow shift
FLAT_CORNERS         ?= SS FF

TARGET_LANE_DEF ?= $(BUILD)/dec_lane/6_final.def
TARGET_TOP_DEF  ?= $(BUILD)/dec_top/6_final.def
TARGET_TILE_LEF ?= $(BUILD)/dec_lane/dec_lane.lef

.PHONY: layout-checks layout-checks-demos ir-combined check-targets demo-ir-limit demo-ir-missing demo-targets-slvt

layout-checks: flat-timing ir-combined check-targets

layout-checks-demos: demo-flat-period demo-flat-spef demo-ir-limit demo-ir-missing demo-targets-slvt

# ----------------------------------------------------------------------------
# Sequential views for flat timing
# ----------------------------------------------------------------------------

# The kit's clock gates carry their clock arc under an enable condition, and
# OpenSTA passes no edge through it while shift holds scan_en at 1, so the
# gated registers go untimed. The copies drop the condition.
FLAT_LIBERTY := $(CHECKS_DIR)/liberty
FLAT_VIEWS   := $(foreach flavour,RVT LVT SLVT,$(foreach corner,$(FLAT_CORNERS), \
  $(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(FLAT_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "$<: no clock gate condition to drop"; exit 1; }
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# The environment of one flat run: $(1) mode, $(2) corner.
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY=$(FLAT_LIBERTY) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(2).spef FLAT_TILE_SPEF=$(FLAT_TILE_PARASITICS)/$(2).spef

# ----------------------------------------------------------------------------
# Combined IR drop
# ----------------------------------------------------------------------------

ir-combined:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/ir_combined.py --tile $(LANE_SIGNOFF) --top $(TOP_SIGNOFF) \
	  > $(CHECKS_DIR)/ir_combined.txt; status=$$?; cat $(CHECKS_DIR)/ir_combined.txt; exit $$status

# The tile at 0.4 % and the top at 2.2 % on VDD come to 3.25 % at 1.25 times
# the power, so VDD alone must fail.
demo-ir-limit:
	@rm -rf $(CHECKS_DEMO)/ir && mkdir -p $(CHECKS_DEMO)/ir/dec_lane/ir $(CHECKS_DEMO)/ir/dec_top/ir
	@printf '{"figures": {"ir_drop_pct": 0.4, "ir_drop_mv": 2.8}}\n' > $(CHECKS_DEMO)/ir/dec_lane/report.json
	@printf '{"figures": {"ir_drop_pct": 2.2, "ir_drop_mv": 15.4}}\n' > $(CHECKS_DEMO)/ir/dec_top/report.json
	@for entry in dec_lane:VDD:0.6972 dec_lane:VSS:0.0021 dec_top:VDD:0.6846 dec_top:VDD_SW:0.6930 dec_top:VSS:0.0112; do \
	  level=$${entry%%:*}; net=$${entry#*:}; volts=$${net#*:}; net=$${net%%:*}; \
	  printf 'Instance,Terminal,Layer,X location,Y location,Voltage\ncell,%s,M1,1.0,1.0,%s\n' $$net $$volts \
	    > $(CHECKS_DEMO)/ir/$$level/ir/$$net.voltage.csv; \
	done
	@! python3 scripts/ir_combined.py --tile $(CHECKS_DEMO)/ir/dec_lane --top $(CHECKS_DEMO)/ir/dec_top \
	  > $(CHECKS_DEMO)/ir_limit.txt
	@grep -x 'FAIL ir: above 3 % on VDD 3.250 %' $(CHECKS_DEMO)/ir_limit.txt
	@echo "$@: the check failed as it should"

# A top report from a run without the ir check.
demo-ir-missing: demo-ir-limit
	@printf '{"figures": {"setup_slack_ns": 0.1}}\n' > $(CHECKS_DEMO)/ir/dec_top/report.json
	@! python3 scripts/ir_combined.py --tile $(CHECKS_DEMO)/ir/dec_lane --top $(CHECKS_DEMO)/ir/dec_top \
	  > $(CHECKS_DEMO)/ir_missing.txt
	@grep 'FAIL ir: .* has no ir_drop_pct and ir_drop_mv yet' $(CHECKS_DEMO)/ir_missing.txt
	@echo "$@: the check failed as it should"

# ----------------------------------------------------------------------------
# Vt mix of each level
# ----------------------------------------------------------------------------

# $(1) level, $(2) DEF, $(3) extra LEFs, $(4) log
targets_run = TARGET_DESIGN=$(1) TARGET_DEF=$(2) TARGET_LEFS="$(3)" \
  openroad -no_splash -threads 1 -exit scripts/check_targets.tcl > $(4) 2>&1

check-targets:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(call targets_run,dec_lane,$(TARGET_LANE_DEF),,$(CHECKS_DIR)/targets_dec_lane.log) || status=1; \
	$(call targets_run,dec_top,$(TARGET_TOP_DEF),$(TARGET_TILE_LEF),$(CHECKS_DIR)/targets_dec_top.log) || status=1; \
	grep -hE '^(dec_lane|dec_top|PASS|FAIL) ' $(CHECKS_DIR)/targets_dec_lane.log $(CHECKS_DIR)/targets_dec_top.log; \
	exit $$status

# Every third RVT cell of the tile turned SLVT takes its share to about 32 %.
demo-targets-slvt:
	@mkdir -p $(CHECKS_DEMO)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && / [A-Za-z0-9]+_ASAP7_75t_R / && !/(TAPCELL|FILLER|DECAP)/ && (++count % 3 == 0) { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } \
	  { print }' $(TARGET_LANE_DEF) > $(CHECKS_DEMO)/dec_lane_slvt.def
	@! $(call targets_run,dec_lane,$(CHECKS_DEMO)/dec_lane_slvt.def,,$(CHECKS_DEMO)/targets_slvt.log)
	@grep 'FAIL dec_lane: SLVT is' $(CHECKS_DEMO)/targets_slvt.log
	@echo "$@: the check failed as it should"
