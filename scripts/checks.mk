# ============================================================================
# checks.mk : flat timing, IR drop, Vt mix and power checks
# ============================================================================

# The checks judge one speed grade at a time, GRADE (900mhz by default, or
# 1ghz), on that grade's sign-off runs and constraints, in a folder of their
# own: $(BUILD)/checks_sta at 900 MHz and $(BUILD)/checks_sta_1ghz at 1.0 GHz.
GRADE ?= 900mhz
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
CHECKS_DIR := $(BUILD)/checks_sta$(call grade_suffix,$(GRADE))

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each level's sign-off folder holds its final netlist, its parasitics by
# corner, its report and its voltage files. Point these at another folder to
# check an earlier layout, or set KEPT=1 for the copies that keep-signoff
# made.
KEPT_DIR     := $(CHECKS_DIR)/kept
LANE_SIGNOFF ?= $(if $(KEPT),$(KEPT_DIR)/dec_lane,$(BUILD)/signoff/dec_lane$(call grade_suffix,$(GRADE)))
TOP_SIGNOFF  ?= $(if $(KEPT),$(KEPT_DIR)/dec_top,$(BUILD)/signoff/dec_top$(call grade_suffix,$(GRADE)))

FLAT_TILE_NETLIST    ?= $(LANE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST     ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_TILE_PARASITICS ?= $(LANE_SIGNOFF)/parasitics
FLAT_TOP_PARASITICS  ?= $(TOP_SIGNOFF)/parasitics
FLAT_MODES           ?= func narrow shift
FLAT_CORNERS         ?= SS FF

TARGET_LEVELS   ?= dec_lane dec_top
TARGET_LANE_DEF ?= $(BUILD)/dec_lane/6_final.def
TARGET_TOP_DEF  ?= $(BUILD)/dec_top/6_final.def
TARGET_TILE_LEF ?= $(BUILD)/dec_lane/dec_lane.lef

.PHONY: layout-checks keep-signoff ir-combined check-targets utilization check-arrival check-views hold-classes clock-nets timing-classes

layout-checks: keep-signoff flat-timing check-arrival check-views ir-combined check-targets

# ----------------------------------------------------------------------------
# Kept copies of the sign-off outputs
# ----------------------------------------------------------------------------

# The copy of the project in which sign-off plants a fault holds nothing of a
# sign-off run's folder but its report, so the files that these checks read
# are kept in a plain folder, where the faults find them.
KEPT_FILES := report.json layout/final.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef ir/*.voltage.csv

keep-signoff:
	@$(if $(KEPT),echo "$@: KEPT=1 names the kept copies themselves"; exit 1)
	@for level in dec_lane:$(LANE_SIGNOFF) dec_top:$(TOP_SIGNOFF); do \
	  name=$${level%%:*}; folder=$${level#*:}; \
	  rm -rf $(KEPT_DIR)/$$name; \
	  for file in $(KEPT_FILES); do for path in $$folder/$$file; do \
	    [ -f $$path ] || { echo "$@: $$path does not exist"; exit 1; }; \
	    mkdir -p $(KEPT_DIR)/$$name/$$(dirname $$file) && cp $$path $(KEPT_DIR)/$$name/$$(dirname $$file)/ || exit 1; \
	  done; done; \
	done
	@echo "$@: $(LANE_SIGNOFF) and $(TOP_SIGNOFF) kept in $(KEPT_DIR)"

# ----------------------------------------------------------------------------
# Sequential views for flat timing
# ----------------------------------------------------------------------------

# The kit's clock gates carry their clock arc under an enable condition, and
# OpenSTA passes no edge through a gate whose enable or test enable case
# analysis holds at 1, so its registers go untimed. The copies drop the
# condition.
FLAT_LIBERTY := $(CHECKS_DIR)/liberty
flat_views    = $(foreach flavour,RVT LVT SLVT,$(foreach corner,$(1), \
  $(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
FLAT_VIEWS   := $(call flat_views,$(FLAT_CORNERS))

$(FLAT_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "$<: no clock gate condition to drop"; exit 1; }
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# The environment of one flat run: $(1) mode, $(2) corner.
# The registers that the open metal-only ECO changes, whose slack the flat
# runs report on both builds
FLAT_ENDPOINTS ?= $(if $(ECO),$(sort $(patsubst %/D,%,$(filter %/D,$(shell sed 's/\#.*//' eco/$(ECO)/gates.txt 2>/dev/null)))))

flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY=$(FLAT_LIBERTY) FLAT_SDC=constraints/$(GRADE)/dec_top_$(1).sdc \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(2).spef FLAT_TILE_SPEF=$(FLAT_TILE_PARASITICS)/$(2).spef

# ----------------------------------------------------------------------------
# Clock arrival of tile and band registers on one path
# ----------------------------------------------------------------------------

# The specification's 30 ps (section 14, Clocks), after routing at SS and FF,
# in func over every tile and in narrow over lanes zero to three, from both
# levels' sign-off netlists and parasitics timed flat. The timer is the flat
# timing's (FLAT_TIMER).
ARRIVAL_MODES   ?= func narrow
ARRIVAL_CORNERS ?= SS FF

check-arrival: $(call flat_views,$(ARRIVAL_CORNERS))
	@rm -rf $(CHECKS_DIR)/arrival && mkdir -p $(CHECKS_DIR)/arrival
	@status=0; \
	for mode in $(ARRIVAL_MODES); do for corner in $(ARRIVAL_CORNERS); do \
	  run=$(CHECKS_DIR)/arrival/$${mode}_$$corner; \
	  $(call flat_env,$$mode,$$corner) FLAT_PREFIX=$$run $(FLAT_TIMER) scripts/clock_arrival.tcl > $$run.log 2>&1 || status=1; \
	  grep -qE "^PASS $$mode $$corner:" $$run.log || status=1; \
	  grep -E "^(PASS|FAIL) " $$run.log | tail -1 | grep . || echo "FAIL $$mode $$corner: no result, see $$run.log"; \
	done; done; \
	cat $(CHECKS_DIR)/arrival/*.txt > $(CHECKS_DIR)/arrival.txt 2>/dev/null; \
	if [ $$status = 0 ]; then echo "ARRIVAL PASS: every tile and its band registers within 30 ps"; \
	else echo "ARRIVAL FAIL: see $(CHECKS_DIR)/arrival"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Tile views against flat timing
# ----------------------------------------------------------------------------

# Hold through each tile pin in func at SS, TT and FF, once with the tiles as
# the timing views that the top's sign-off reads and once flat, on the same
# netlists, parasitics and constraints. Tile-to-band and port-to-tile hold
# must be no more optimistic by the views than flat.
VIEW_CORNERS ?= SS TT FF

check-views: $(call flat_views,$(VIEW_CORNERS))
	@rm -rf $(CHECKS_DIR)/views && mkdir -p $(CHECKS_DIR)/views
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  run=$(CHECKS_DIR)/views/func_$$corner; \
	  view=$(BUILD)/dec_lane/dec_lane_$$(echo $$corner | tr A-Z a-z).lib; \
	  $(call flat_env,func,$$corner) FLAT_PREFIX=$$run.view FLAT_TILE_VIEW=$$view $(FLAT_TIMER) scripts/view_paths.tcl > $$run.view.log 2>&1 || \
	    { echo "FAIL func $$corner: the view run failed, see $$run.view.log"; status=1; continue; }; \
	  $(call flat_env,func,$$corner) FLAT_PREFIX=$$run.flat $(FLAT_TIMER) scripts/view_paths.tcl > $$run.flat.log 2>&1 || \
	    { echo "FAIL func $$corner: the flat run failed, see $$run.flat.log"; status=1; continue; }; \
	  python3 scripts/view_compare.py --label "func $$corner" $$run.view.tsv $$run.flat.tsv > $$run.txt 2>&1 || status=1; \
	  cat $$run.txt; \
	done; \
	if [ $$status = 0 ]; then echo "VIEWS PASS: no view optimistic on tile-to-band or port-to-tile hold"; \
	else echo "VIEWS FAIL: see $(CHECKS_DIR)/views"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Combined IR drop
# ----------------------------------------------------------------------------

ir-combined:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/ir_combined.py --tile $(LANE_SIGNOFF) --top $(TOP_SIGNOFF) \
	  > $(CHECKS_DIR)/ir_combined.txt; status=$$?; cat $(CHECKS_DIR)/ir_combined.txt; exit $$status

# ----------------------------------------------------------------------------
# Vt mix of each level
# ----------------------------------------------------------------------------

# $(1) level, $(2) DEF, $(3) extra LEFs, $(4) log
targets_run = TARGET_DESIGN=$(1) TARGET_DEF=$(2) TARGET_LEFS="$(3)" \
  openroad -no_splash -threads 1 -exit scripts/check_targets.tcl > $(4) 2>&1

check-targets:
	@$(if $(strip $(TARGET_LEVELS)),,echo "FAIL: no level given"; exit 1)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for level in $(TARGET_LEVELS); do \
	  case $$level in \
	    dec_lane) $(call targets_run,dec_lane,$(TARGET_LANE_DEF),,$(CHECKS_DIR)/targets_dec_lane.log) || status=1 ;; \
	    dec_top)  $(call targets_run,dec_top,$(TARGET_TOP_DEF),$(TARGET_TILE_LEF),$(CHECKS_DIR)/targets_dec_top.log) || status=1 ;; \
	    *)        echo "FAIL $$level: no such level"; status=1; continue ;; \
	  esac; \
	  grep -hE '^(dec_lane|dec_top|PASS|FAIL) ' $(CHECKS_DIR)/targets_$$level.log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Utilization by stage
# ----------------------------------------------------------------------------

# At the floorplan as the floorplan check takes it, then every standard cell
# after placement repair and after routing, over the same rows, with the
# routed cells by class.
utilization: check-floorplan check-floorplan-top $(BUILD)/dec_lane/6_final.odb $(BUILD)/dec_top/6_final.odb
	@python3 scripts/utilization.py --build $(BUILD) --platform $(PLATFORM_DIR) dec_lane dec_top


# ----------------------------------------------------------------------------
# Timing plan: setup endpoints by class
# ----------------------------------------------------------------------------

# The grade's setup endpoints below CLASS_BELOW ps in func at SS, by class,
# with the known risks' worst paths, for the tile alone, the top with the
# tiles' views and both levels flat (scripts/timing_classes.tcl), into
# $(CHECKS_DIR)/classes. It reads the grade's sign-off runs, or KEPT=1.
CLASS_BELOW ?= 0

timing-classes: $(call flat_views,SS)
	@rm -rf $(CHECKS_DIR)/classes && mkdir -p $(CHECKS_DIR)/classes
	@status=0; \
	for level in tile top flat; do \
	  case $$level in top) view="FLAT_TILE_VIEW=$(BUILD)/dec_lane/dec_lane_ss.lib";; *) view="";; esac; \
	  env $(call flat_env,func,SS) $$view CLASS_LEVEL=$$level CLASS_BELOW=$(CLASS_BELOW) \
	    CLASS_TILE_SDC=constraints/$(GRADE)/dec_lane_func.sdc CLASS_PREFIX=$(CHECKS_DIR)/classes/$$level \
	    $(FLAT_TIMER) scripts/timing_classes.tcl > $(CHECKS_DIR)/classes/$$level.log 2>&1 || \
	    { echo "FAIL timing-classes $$level: see $(CHECKS_DIR)/classes/$$level.log"; status=1; continue; }; \
	  cat $(CHECKS_DIR)/classes/$$level.classes.txt; echo; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hold cells of the top by class
# ----------------------------------------------------------------------------

# The top's hold cells by the paths that they pad, on the routed top of this
# build (scripts/hold_classes.tcl), into build/dec_top/hold_classes.txt.
hold-classes: $(BUILD)/dec_top/6_final.odb
	@$(call layout_env,dec_top) INPUT_DB=$< HOLD_CLASSES_OUT=$(BUILD)/dec_top/hold_classes.txt \
	  $(LAYOUT_RUN) scripts/hold_classes.tcl > $(BUILD)/dec_top/hold_classes.log 2>&1 || \
	  { tail -5 $(BUILD)/dec_top/hold_classes.log; exit 1; }
	@cat $(BUILD)/dec_top/hold_classes.txt

# ----------------------------------------------------------------------------
# Routed clock gates of the top
# ----------------------------------------------------------------------------

# The top's clock gates, their routed input nets and their registers' spans
# and arrivals (scripts/clock_nets.tcl), into build/dec_top/clock_nets.txt.
clock-nets: $(BUILD)/dec_top/6_final.odb
	@$(call layout_env,dec_top) INPUT_DB=$< CLOCK_NETS_OUT=$(BUILD)/dec_top/clock_nets.txt \
	  $(LAYOUT_RUN) scripts/clock_nets.tcl > $(BUILD)/dec_top/clock_nets.log 2>&1 || \
	  { tail -5 $(BUILD)/dec_top/clock_nets.log; exit 1; }
	@cat $(BUILD)/dec_top/clock_nets.txt

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares of each final DEF against the floorplan DEF in the same folder:
# hook-up, place, supply and the distance from the logic to a whole group.
# Each inventory is written beside its DEF, so a fault copy keeps its own.
SPARE_LANE_DEF ?= $(BUILD)/dec_lane/6_final.def
SPARE_TOP_DEF  ?= $(BUILD)/dec_top/6_final.def

# An ECO's layouts keep the release's floorplan, and a metal-only ECO gives
# the list of the spares that it used, beside each final DEF.
# $(1) level, $(2) final DEF, $(3) bound in um, $(4) extra options
spares_run = python3 scripts/check_spares.py --level $(1) --def $(2) \
  --floorplan-def $(if $(ECO_OF),$(ECO_OF)/$(1),$(patsubst %/,%,$(dir $(2))))/2_floorplan.def --platform $(PLATFORM_DIR) \
  --bound $(3) --inventory $(dir $(2))spares.txt $(if $(ECO_GATES),--used $(dir $(2))spares_used.txt) $(4)

.PHONY: check-spares

check-spares:
	@status=0; \
	$(call spares_run,dec_lane,$(SPARE_LANE_DEF),15) || status=1; \
	$(call spares_run,dec_top,$(SPARE_TOP_DEF),25,--tile-lef $(BUILD)/dec_lane/dec_lane.lef) || status=1; \
	exit $$status

# Leakage of each level's spares at TT, against the level's whole leakage,
# both with no activity, for the run records.
spare_leakage_run = SPARE_NETLIST=$(2) SPARE_DESIGN=$(1) SPARE_EXTRA_LIBS="$(3)" \
  sta -no_splash -exit scripts/spare_leakage.tcl > $(CHECKS_DIR)/spare_leakage_$(1).log 2>&1 && \
  awk -v level=$(1) '$$5 ~ /^spare_/ { spares += $$3; count++ } $$1 == "Total" && NF == 6 { total = $$4 } \
    END { if (!count || !total) { print "FAIL " level ": no leakage read"; exit 1 } \
      printf "%s: %d spares leak %.2f nW at TT, %.2f %% of the level'"'"'s %.1f nW\n", level, count, spares * 1e9, 100 * spares / total, total * 1e9 }' \
    $(CHECKS_DIR)/spare_leakage_$(1).log

.PHONY: spare-leakage

spare-leakage: $(BUILD)/dec_lane/6_final.odb $(BUILD)/dec_top/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	@$(call spare_leakage_run,dec_lane,$(BUILD)/dec_lane/6_final.v,)
	@$(call spare_leakage_run,dec_top,$(BUILD)/dec_top/6_final.v,$(BUILD)/dec_lane/dec_lane_tt.lib)

# ----------------------------------------------------------------------------
# Power split
# ----------------------------------------------------------------------------

# Each configuration's power at TT by instance, from its sign-off folder under
# POWER_SIGNOFF (scripts/power_split.tcl), and its tables by level, unit,
# group, supply and clock gate (scripts/power_split.py), into
# $(BUILD)/power_split/CONFIG. A top's tables take the tile of its own grade,
# and each total must be sign-off's power_mw within 0.5 %. The four
# power runs are independent, so make -j4 runs them together.
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_SPLIT   := $(BUILD)/power_split
POWER_CONFIGS ?= dec_lane dec_top dec_lane_1ghz dec_top_1ghz

.PHONY: power-split $(addprefix power-split-,$(POWER_CONFIGS))

$(addprefix power-split-,$(POWER_CONFIGS)): power-split-%:
	@rm -rf $(POWER_SPLIT)/$* && mkdir -p $(POWER_SPLIT)/$*
	@POWER_RUN=$(POWER_SIGNOFF)/$* POWER_TSV=$(POWER_SPLIT)/$*/power.tsv \
	  openroad -no_splash -exit -threads 1 scripts/power_split.tcl > $(POWER_SPLIT)/$*/power_split.log 2>&1 || \
	  { grep -hE '^(FAIL|Error|\[ERROR)' $(POWER_SPLIT)/$*/power_split.log; \
	    echo "FAIL power-split $*: see $(POWER_SPLIT)/$*/power_split.log"; exit 1; }
	@tail -1 $(POWER_SPLIT)/$*/power_split.log

power-split: $(addprefix power-split-,$(POWER_CONFIGS))
	@status=0; \
	for config in $(POWER_CONFIGS); do \
	  case $$config in \
	    dec_top*) tile="--tile-table $(POWER_SPLIT)/$$(echo $$config | sed s/dec_top/dec_lane/)/power.tsv" ;; \
	    *)        tile="" ;; \
	  esac; \
	  python3 scripts/power_split.py --name $$config --table $(POWER_SPLIT)/$$config/power.tsv $$tile \
	    --report $(POWER_SIGNOFF)/$$config/report.json > $(POWER_SPLIT)/$$config/tables.rst || status=1; \
	  cat $(POWER_SPLIT)/$$config/tables.rst; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Area split
# ----------------------------------------------------------------------------

# Each level's cell area by instance, from its synthesized netlist and its
# routed database under AREA_BUILD (scripts/area_split.tcl), and its tables by
# unit, kind, register group and layout addition, with the top's die split
# (scripts/area_split.py), into AREA_OUT. The layout tool runs the Tcl, since
# OpenROAD does not read the newer schema of the databases that it writes.
# Each total must match the LEF sizes, the synthesis results and the layout
# report.
AREA_BUILD ?= $(BUILD)
AREA_OUT   ?= $(AREA_BUILD)/area_split
AREA_RUN   ?= $(LAYOUT) -no_splash -threads 1
AREA_LEFS  := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
AREA_TILE  := $(AREA_BUILD)/dec_lane/dec_lane.lef

# $(1) level, $(2) input, $(3) table name, $(4) extra environment
area_table = AREA_INPUT=$(2) AREA_TOP=$(1) AREA_TSV=$(AREA_OUT)/$(3).tsv $(4) \
  $(AREA_RUN) scripts/area_split.tcl > $(AREA_OUT)/$(3).log 2>&1 || \
  { grep -hE '^(FAIL|Error|\[ERROR)' $(AREA_OUT)/$(3).log; echo "FAIL area-split $(1): see $(AREA_OUT)/$(3).log"; exit 1; }

.PHONY: area-split

area-split:
	@mkdir -p $(AREA_OUT)
	@for level in dec_lane dec_top; do \
	  rm -f $(AREA_OUT)/$$level.rst $(AREA_OUT)/$${level}_*.tsv $(AREA_OUT)/$${level}_*.log; \
	  case $$level in dec_top) tile=$(AREA_TILE) ;; *) tile="" ;; esac; \
	  $(call area_table,$$level,$(AREA_BUILD)/$$level/1_synth.v,$${level}_synth,AREA_TILE_LEF=$$tile); \
	  $(call area_table,$$level,$(AREA_BUILD)/$$level/6_final.odb,$${level}_routed, \
	    AREA_TILE_LEF=$$tile AREA_ROWS=$(AREA_OUT)/$${level}_rows.tsv); \
	done
	@status=0; \
	for level in dec_lane dec_top; do \
	  case $$level in dec_top) tile="--lef $(AREA_TILE)" ;; *) tile="" ;; esac; \
	  python3 scripts/area_split.py --name $$level --synth $(AREA_OUT)/$${level}_synth.tsv \
	    --routed $(AREA_OUT)/$${level}_routed.tsv --rows $(AREA_OUT)/$${level}_rows.tsv \
	    $(addprefix --lef ,$(AREA_LEFS)) $$tile --synth-results $(AREA_BUILD)/$$level/1_synth_results.txt \
	    --layout-report $(AREA_BUILD)/$$level/6_final.rpt > $(AREA_OUT)/$$level.rst || status=1; \
	  cat $(AREA_OUT)/$$level.rst; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Abstract against an earlier release
# ----------------------------------------------------------------------------

# A drop-in release keeps the earlier release's abstract: both hand-off LEFs,
# the top's DEF pins and the bump map. ABSTRACT_OLD names a folder that holds
# the earlier release's dec_top.lef and dec_lane.lef from its hand-off, the
# header and pins of its final top DEF as dec_top.def, and
# dec_top_power.toml. Release 4.0's stands in releases/4.0, written by
# abstract-reference from a build of its commit (c21723c) and ABSTRACT_POWER,
# which must be the power configuration of that release.
ABSTRACT_OLD   ?= releases/4.0
ABSTRACT_POWER ?= signoff/dec_top_power.toml
ABSTRACT_NOTE   = generated by make abstract-reference from the release's build; do not edit

.PHONY: abstract-compare abstract-reference abstract-test

abstract-compare:
	@python3 scripts/abstract_compare.py \
	  --lef $(ABSTRACT_OLD)/dec_top.lef $(BUILD)/handoff/dec_top.lef \
	  --lef $(ABSTRACT_OLD)/dec_lane.lef $(BUILD)/handoff/dec_lane.lef \
	  --def $(ABSTRACT_OLD)/dec_top.def $(BUILD)/dec_top/6_final.def \
	  --bumps $(ABSTRACT_OLD)/dec_top_power.toml signoff/dec_top_power.toml

abstract-reference:
	@mkdir -p $(ABSTRACT_OLD)
	{ echo "# $(ABSTRACT_NOTE)"; cat $(BUILD)/handoff/dec_top.lef; } > $(ABSTRACT_OLD)/dec_top.lef
	{ echo "# $(ABSTRACT_NOTE)"; cat $(BUILD)/handoff/dec_lane.lef; } > $(ABSTRACT_OLD)/dec_lane.lef
	{ echo "# $(ABSTRACT_NOTE), header and pins only"; \
	  awk '/^(ROW|TRACKS|GCELLGRID|VIAS|NONDEFAULTRULES|COMPONENTS|BLOCKAGES|SPECIALNETS|NETS|REGIONS|GROUPS) /{exit} {print}' $(BUILD)/dec_top/6_final.def; \
	  awk '/^PINS /{keep=1} keep{print} /^END PINS/{exit}' $(BUILD)/dec_top/6_final.def; \
	  echo "END DESIGN"; } > $(ABSTRACT_OLD)/dec_top.def
	{ echo "# $(ABSTRACT_NOTE)"; cat $(ABSTRACT_POWER); } > $(ABSTRACT_OLD)/dec_top_power.toml

# The comparison against itself and on planted faults, with the committed
# reference alone
abstract-test:
	@ABSTRACT_OLD=$(abspath $(ABSTRACT_OLD)) sh tests/abstract_compare/run.sh

# ----------------------------------------------------------------------------
# Clock trees of the top by level
# ----------------------------------------------------------------------------

# The top's clk and rp_clk trees by level, their leaf nets, the clock gates
# and their copies by tile column, the trunk's layers and rule, and the
# insertion delay at SS and FF on sign-off's parasitics with the tile's view
# of each corner (scripts/clock_levels.tcl), into $(CHECKS_DIR)/clock_levels.txt.
# It reads the routed top of BUILD and the grade's sign-off run, or KEPT=1.
CLOCK_LEVELS_DB ?= $(BUILD)/dec_top/6_final.odb

.PHONY: clock-levels path-shares

clock-levels:
	@mkdir -p $(CHECKS_DIR)
	@CLOCK_LEVELS_DB=$(CLOCK_LEVELS_DB) CLOCK_LEVELS_SDC=constraints/$(GRADE)/dec_top_func.sdc \
	  CLOCK_LEVELS_SPEF_SS=$(FLAT_TOP_PARASITICS)/SS.spef CLOCK_LEVELS_SPEF_FF=$(FLAT_TOP_PARASITICS)/FF.spef \
	  CLOCK_LEVELS_VIEW_SS=$(BUILD)/dec_lane/dec_lane_ss.lib CLOCK_LEVELS_VIEW_FF=$(BUILD)/dec_lane/dec_lane_ff.lib \
	  CLOCK_LEVELS_OUT=$(CHECKS_DIR)/clock_levels.txt \
	  $(LAYOUT_RUN) scripts/clock_levels.tcl > $(CHECKS_DIR)/clock_levels.log 2>&1 || \
	  { grep -h '^FAIL' $(CHECKS_DIR)/clock_levels.log || tail -5 $(CHECKS_DIR)/clock_levels.log; exit 1; }
	@cat $(CHECKS_DIR)/clock_levels.txt

# ----------------------------------------------------------------------------
# Worst paths by class with their skew, wire and cell shares
# ----------------------------------------------------------------------------

# The SHARES_COUNT worst setup paths at SS and hold paths at FF of each mode,
# one per endpoint, at the top with the tiles' views and flat
# (scripts/path_shares.tcl), by class with their clock arrivals, wire and cell
# delay, and a summary by class over the modes, into $(CHECKS_DIR)/shares.
SHARES_COUNT ?= 20

path-shares: $(call flat_views,SS FF)
	@rm -rf $(CHECKS_DIR)/shares && mkdir -p $(CHECKS_DIR)/shares
	@status=0; \
	for level in top flat; do for mode in $(FLAT_MODES); do for corner in SS FF; do \
	  case $$level in top) view="FLAT_TILE_VIEW=$(BUILD)/dec_lane/dec_lane_$$(echo $$corner | tr A-Z a-z).lib";; *) view="";; esac; \
	  run=$(CHECKS_DIR)/shares/$${level}_$${mode}_$$corner; \
	  env $(call flat_env,$$mode,$$corner) $$view SHARES_LEVEL=$$level SHARES_COUNT=$(SHARES_COUNT) SHARES_PREFIX=$$run \
	    $(FLAT_TIMER) scripts/path_shares.tcl > $$run.log 2>&1 || \
	    { grep -h '^FAIL' $$run.log || echo "FAIL path-shares $$level $$mode $$corner: see $$run.log"; status=1; continue; }; \
	  cat $$run.txt; \
	done; done; done; \
	SHARES_SUMMARY="$$(ls $(CHECKS_DIR)/shares/*.tsv)" SHARES_OUT=$(CHECKS_DIR)/shares/summary.txt \
	  tclsh scripts/path_shares.tcl || status=1; \
	cat $(CHECKS_DIR)/shares/summary.txt; \
	exit $$status
