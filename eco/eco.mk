# ============================================================================
# eco.mk : ECO 1 (release 1.2), patched sources and their layouts
# ============================================================================

# ECO 1 changes release 1.1 by the patches in eco/eco1, applied in order to a
# copy of the RTL, the reference model and the bench. Release 1.1's own files
# stay as they are, so that the rest of this Makefile still builds and signs
# off release 1.1.
#
# The ECO's layouts, views and checks live in a build folder of their own,
# $(BUILD)/eco1, laid out as $(BUILD) is. Every target of this Makefile runs
# there as eco1-TARGET (make eco1-layout-checks, make eco1-handoff), with
# ECO_OF naming release 1.1's build, whose routed databases the ECO starts
# from. Inside that make, the level's RTL is the patched copy's, and the
# ECO's own stages replace the layout flow.

ifdef ECO_OF
ECO1 := $(BUILD)
else
ECO1 := $(BUILD)/eco1
endif
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO1_LANE_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(call json_files,designs/dec_lane.json))
ECO1_TOP_RTL  = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(call json_files,design.json))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy is made anew whenever a patch or a source changes.
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(ECO1_SOURCES)
	@echo $@
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl model tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(sort $(ECO1_LANE_RTL) $(ECO1_TOP_RTL)): $(ECO1_SRC)/applied ;

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# ----------------------------------------------------------------------------
# Targets in the ECO's build
# ----------------------------------------------------------------------------

ifdef ECO_OF
dec_lane_RTL = $(ECO1_LANE_RTL)
dec_top_RTL  = $(ECO1_TOP_RTL)

# Both layouts, the clamp list, and the netlist difference against release
# 1.1, which counts the changed cells against the patch's cone as the ECO's
# run record estimates it.
ECO1_CONE := 6

.PHONY: eco-layouts netlist-diff check-frozen-top
eco-layouts: $(BUILD)/dec_lane/1_synth.v $(BUILD)/dec_top/1_synth.v final $(CLAMP_BUILT) netlist-diff

# The top's layout must stay release 1.1's byte for byte. This stands in for
# sign-off's frozen check of the top, which stops on a layout equal to its
# start (signoff/pending). It reads the files alone, so that a fault can
# plant a change in them.
FROZEN_TOP ?= $(BUILD)/dec_top/6_final

check-frozen-top:
	@for file in $(ECO_OF)/dec_top/6_final.def $(ECO_OF)/dec_top/6_final.v $(FROZEN_TOP).def $(FROZEN_TOP).v; do \
	  [ -s $$file ] || { echo "FROZEN FAIL dec_top: no $$file"; exit 1; }; \
	done; \
	after=$$(sha256sum < $(FROZEN_TOP).def | cut -d' ' -f1); \
	cmp -s $(ECO_OF)/dec_top/6_final.def $(FROZEN_TOP).def || \
	  { echo "FROZEN FAIL dec_top: $(FROZEN_TOP).def differs from $(ECO_OF)/dec_top/6_final.def"; exit 1; }; \
	cmp -s $(ECO_OF)/dec_top/6_final.v $(FROZEN_TOP).v || \
	  { echo "FROZEN FAIL dec_top: $(FROZEN_TOP).v differs from release 1.1's netlist"; exit 1; }; \
	echo "FROZEN PASS dec_top: DEF and netlist equal release 1.1's (DEF sha256 $$after)"

netlist-diff: $(BUILD)/netlist_diff.txt

$(BUILD)/netlist_diff.txt: $(BUILD)/dec_lane/6_final.odb $(BUILD)/dec_top/6_final.odb scripts/eco/netlist_diff.py
	@python3 scripts/eco/netlist_diff.py --level dec_lane --cone $(ECO1_CONE) \
	  --before $(ECO_OF)/dec_lane/6_final.v --after $(BUILD)/dec_lane/6_final.v > $@.part
	@python3 scripts/eco/netlist_diff.py --level dec_top --cone 0 \
	  --before $(ECO_OF)/dec_top/6_final.v --after $(BUILD)/dec_top/6_final.v >> $@.part
	@mv $@.part $@
	@grep -E '^netlist-diff|added|removed|resized|moved to|changed cells' $@
else
# The netlist checks that run the bench take the patched model and bench.
eco1-%: $(ECO1_SRC)/applied
	@$(MAKE) --no-print-directory BUILD=$(ECO1) ECO_OF=$(BUILD) \
	  NETLIST_BENCH="$(addprefix $(ECO1_SRC)/,model/dec_model_pkg.sv tb/dec_tb_pkg.sv tb/dec_tb.sv)" $*
endif
