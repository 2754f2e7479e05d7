# ============================================================================
# eco.mk : patched sources and layouts of a functional ECO
# ============================================================================

# A functional ECO changes a release by the patches in eco/NAME, applied in
# order to a copy of the RTL, the reference model and the bench, and leaves
# the release's own files as they are. Its layouts, views and checks live in
# $(BUILD)/NAME, laid out as $(BUILD) is, and every target of this Makefile
# runs there as eco-TARGET with ECO=NAME (make ECO=NAME eco-layout-checks).
# ECO_OF names the release's build, whose routed databases the ECO starts
# from. Inside that make, the level's RTL is the patched copy's, and the
# ECO's own stages (tools/eco.mk) replace the layout flow. The design
# descriptions of the patched copy stand in eco/NAME as design.json and
# dec_lane.json, for the ECO's own sign-off configurations.
#
# No ECO is open on release 3.0. ECO 2 (release 2.1) last ran these rules,
# with the metal-only stages of tools/eco.mk.

ECO ?=

ifneq ($(ECO),)
ifdef ECO_OF
ECO_BUILD := $(BUILD)
else
ECO_BUILD := $(BUILD)/$(ECO)
endif
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_GATES   := $(wildcard eco/$(ECO)/gates.txt)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_LANE_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(call json_files,designs/dec_lane.json))
ECO_TOP_RTL  = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(call json_files,design.json))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy is made anew whenever a patch or a source changes.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	@echo $@
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco: eco/$(ECO) holds no patch"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(sort $(ECO_LANE_RTL) $(ECO_TOP_RTL)): $(ECO_SRC)/applied ;

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Targets in the ECO's build
# ----------------------------------------------------------------------------

ifdef ECO_OF
dec_lane_RTL = $(ECO_LANE_RTL)
dec_top_RTL  = $(ECO_TOP_RTL)

# Both layouts, the clamp list, and the netlist difference against the
# release, which counts the changed cells against the patch's cone as the
# ECO's run record estimates it.
ECO_CONE ?= 6

.PHONY: eco-layouts netlist-diff layout-diff check-frozen-top
eco-layouts: $(BUILD)/dec_lane/1_synth.v $(BUILD)/dec_top/1_synth.v final $(CLAMP_BUILT) $(if $(ECO_GATES),layout-diff,netlist-diff)

# A metal-only ECO's layouts against the release's: no cell, pin, special
# wire or clock net may differ, and the nets routed again are listed with
# their lengths and layers for the run record.
layout-diff: $(BUILD)/layout_diff.txt

# Slack at the registers that the change touches, from the flat timing of
# both builds (make layout-checks in each)
.PHONY: changed-slack
changed-slack:
	@python3 scripts/eco/changed_slack.py --release $(ECO_OF)/checks_sta/flat --eco $(BUILD)/checks_sta/flat

$(BUILD)/layout_diff.txt: $(BUILD)/dec_lane/6_final.odb $(BUILD)/dec_top/6_final.odb scripts/eco/def_diff.py
	@for level in dec_lane dec_top; do \
	  echo "== $$level"; \
	  python3 scripts/eco/def_diff.py --before $(ECO_OF)/$$level/6_final.def --after $(BUILD)/$$level/6_final.def \
	    --nets $(BUILD)/$$level/changed_nets.txt || exit 1; \
	done > $@.part
	@mv $@.part $@
	@grep -E '^(==|def-diff|cells|nets|special|rerouted|FAIL)' $@

# A top that the ECO leaves alone must stay the release's byte for byte.
# Sign-off's frozen check stops on a layout equal to its start (ECO 1's run
# record), so this compare stands in for it. It reads the files alone, so
# that a fault can plant a change in them.
FROZEN_TOP ?= $(BUILD)/dec_top/6_final

check-frozen-top:
	@for file in $(ECO_OF)/dec_top/6_final.def $(ECO_OF)/dec_top/6_final.v $(FROZEN_TOP).def $(FROZEN_TOP).v; do \
	  [ -s $$file ] || { echo "FROZEN FAIL dec_top: no $$file"; exit 1; }; \
	done; \
	after=$$(sha256sum < $(FROZEN_TOP).def | cut -d' ' -f1); \
	cmp -s $(ECO_OF)/dec_top/6_final.def $(FROZEN_TOP).def || \
	  { echo "FROZEN FAIL dec_top: $(FROZEN_TOP).def differs from $(ECO_OF)/dec_top/6_final.def"; exit 1; }; \
	cmp -s $(ECO_OF)/dec_top/6_final.v $(FROZEN_TOP).v || \
	  { echo "FROZEN FAIL dec_top: $(FROZEN_TOP).v differs from the release's netlist"; exit 1; }; \
	echo "FROZEN PASS dec_top: DEF and netlist equal the release's (DEF sha256 $$after)"

netlist-diff: $(BUILD)/netlist_diff.txt

$(BUILD)/netlist_diff.txt: $(BUILD)/dec_lane/6_final.odb $(BUILD)/dec_top/6_final.odb scripts/eco/netlist_diff.py
	@python3 scripts/eco/netlist_diff.py --level dec_lane --cone $(ECO_CONE) \
	  --before $(ECO_OF)/dec_lane/6_final.v --after $(BUILD)/dec_lane/6_final.v > $@.part
	@python3 scripts/eco/netlist_diff.py --level dec_top --cone 0 \
	  --before $(ECO_OF)/dec_top/6_final.v --after $(BUILD)/dec_top/6_final.v >> $@.part
	@mv $@.part $@
	@grep -E '^netlist-diff|added|removed|resized|moved to|changed cells' $@
else
# The netlist checks that run the bench take the patched model and bench.
eco-%: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO=$(ECO) ECO_OF=$(BUILD) \
	  NETLIST_BENCH="$(addprefix $(ECO_SRC)/,model/dec_model_pkg.sv tb/dec_tb_pkg.sv tb/dec_tb.sv)" $*
endif
endif
