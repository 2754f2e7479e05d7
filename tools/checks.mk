# ============================================================================
# checks.mk : netlist simulations of scan, reset and power-down in poppy
# ============================================================================

# The final netlists of both levels, or before they exist, netlists written
# from a placed or routed DEF named by NETLIST_TOP_DEF and NETLIST_LANE_DEF
NETLIST_DIR      := $(BUILD)/checks
NETLIST_TOP_DEF  ?=
NETLIST_LANE_DEF ?=
NETLIST_TOP      ?= $(if $(NETLIST_TOP_DEF),$(NETLIST_DIR)/def/dec_top.v,$(BUILD)/dec_top/6_final.v)
NETLIST_LANE     ?= $(if $(NETLIST_LANE_DEF),$(NETLIST_DIR)/def/dec_lane.v,$(BUILD)/dec_lane/6_final.v)

NETLIST_THREADS  ?= $(or $(THREADS),4)
NETLIST_SEED     ?= 1
NETLIST_PERIOD   ?= $(or $(BENCH_PERIOD),1.111)
NETLIST_BENCH    ?= $(or $(BENCH_FILES),model/dec_model_pkg.sv tb/dec_tb_pkg.sv tb/dec_tb.sv)

# The two resets are released in either order at power-on
NETLIST_RESET_ORDERS ?= core_first port_first

NETLIST_PREPARE := python3 tests/netlist/prepare.py --cells $(NETLIST_DIR)/cells
NETLIST_SIM     := poppy sim -nospecify --timescale 1ns/1ps --threads $(NETLIST_THREADS) \
  --build-threads $(NETLIST_THREADS) -f $(NETLIST_DIR)/cells.f
NETLIST_PKG     := tests/netlist/netlist_check_pkg.sv
NETLIST_OFF     := $(NETLIST_PKG) tests/netlist/dec_lane_switched.sv

.PHONY: netlist-checks check-scan check-reset check-power-down check-capture \
  $(NETLIST_DIR)/chains_lane.f $(NETLIST_DIR)/chains_top.f $(NETLIST_DIR)/dec_top_switched.v \
  $(NETLIST_DIR)/flop_binds.sv

netlist-checks: check-scan check-reset check-power-down check-capture

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same function, so their models are the RVT ones renamed, without the
# primitives that the RVT files already define.
NETLIST_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

$(NETLIST_DIR)/cells.f: $(NETLIST_KIT_MODELS)
	@mkdir -p $(NETLIST_DIR)/cells
	@for model in $^; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(NETLIST_DIR)/cells/$$name.v; \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	      > $(NETLIST_DIR)/cells/$${name}_$$flavour.v; \
	  done; \
	done
	@ls $(NETLIST_DIR)/cells/*.v | sed 's/^/-v /' > $@

# ----------------------------------------------------------------------------
# Netlists from a DEF
# ----------------------------------------------------------------------------

$(NETLIST_DIR)/def/dec_lane.v: $(NETLIST_LANE_DEF) tests/netlist/def_netlist.tcl
	@mkdir -p $(@D)
	@EXTRA_LEFS= EXTRA_LIBS= NETLIST_DEF=$(NETLIST_LANE_DEF) NETLIST_OUT=$@ \
	  openroad -no_splash -threads $(NETLIST_THREADS) -exit tests/netlist/def_netlist.tcl > $(@D)/dec_lane.log 2>&1

$(NETLIST_DIR)/def/dec_top.v: $(NETLIST_TOP_DEF) $(BUILD)/dec_lane/dec_lane.lef $(BUILD)/dec_lane/dec_lane_ss.lib \
  tests/netlist/def_netlist.tcl
	@mkdir -p $(@D)
	@EXTRA_LEFS=$(BUILD)/dec_lane/dec_lane.lef EXTRA_LIBS=$(BUILD)/dec_lane/dec_lane_ss.lib \
	  NETLIST_DEF=$(NETLIST_TOP_DEF) NETLIST_OUT=$@ \
	  openroad -no_splash -threads $(NETLIST_THREADS) -exit tests/netlist/def_netlist.tcl > $(@D)/dec_top.log 2>&1

# ----------------------------------------------------------------------------
# Inputs prepared from the netlists
# ----------------------------------------------------------------------------

# These run on every call, since the netlists may be named anew each time.
$(NETLIST_DIR)/chains_lane.f: $(NETLIST_DIR)/cells.f $(NETLIST_LANE)
	@$(NETLIST_PREPARE) chains --tile $(NETLIST_LANE) --report $(NETLIST_DIR)/chains_lane.txt --output $@ > /dev/null \
	  || { cat $(NETLIST_DIR)/chains_lane.txt; exit 1; }

$(NETLIST_DIR)/chains_top.f: $(NETLIST_DIR)/cells.f $(NETLIST_LANE) $(NETLIST_TOP)
	@$(NETLIST_PREPARE) chains --tile $(NETLIST_LANE) --top $(NETLIST_TOP) --report $(NETLIST_DIR)/chains_top.txt \
	  --output $@ > /dev/null || { cat $(NETLIST_DIR)/chains_top.txt; exit 1; }

$(NETLIST_DIR)/dec_top_switched.v: $(NETLIST_DIR)/cells.f $(NETLIST_LANE) $(NETLIST_TOP)
	@$(NETLIST_PREPARE) switch --top $(NETLIST_TOP) --tile $(NETLIST_LANE) --output $@ > $(NETLIST_DIR)/switch.log

$(NETLIST_DIR)/flop_binds.sv: $(NETLIST_DIR)/cells.f $(NETLIST_LANE) $(NETLIST_TOP)
	@$(NETLIST_PREPARE) watch --netlists $(NETLIST_TOP) $(NETLIST_LANE) --output $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The tile's chain on the tile's netlist, then the top's nine chains.
check-scan: $(NETLIST_DIR)/chains_lane.f $(NETLIST_DIR)/chains_top.f
	@echo $@
	@cat $(NETLIST_DIR)/chains_top.txt
	@$(NETLIST_SIM) $(NETLIST_LANE) $(NETLIST_PKG) tests/netlist/scan_lane_tb.sv --top scan_lane_tb \
	  -f $(NETLIST_DIR)/chains_lane.f > $(NETLIST_DIR)/scan_lane.log 2>&1 || { tail -4 $(NETLIST_DIR)/scan_lane.log; exit 1; }
	@grep 'SCAN PASS' $(NETLIST_DIR)/scan_lane.log
	@$(NETLIST_SIM) $(NETLIST_LANE) $(NETLIST_TOP) $(NETLIST_PKG) tests/netlist/scan_top_tb.sv --top scan_top_tb \
	  -f $(NETLIST_DIR)/chains_top.f > $(NETLIST_DIR)/scan_top.log 2>&1 || { tail -12 $(NETLIST_DIR)/scan_top.log; exit 1; }
	@grep 'SCAN PASS' $(NETLIST_DIR)/scan_top.log

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# Each order on its own from power-on, with register reads from the first
# rp_clk cycle after the later reset.
check-reset: $(NETLIST_DIR)/cells.f
	@echo $@
	@$(if $(strip $(NETLIST_RESET_ORDERS)),,echo "FAIL: no reset order given"; exit 1)
	@status=0; \
	for order in $(NETLIST_RESET_ORDERS); do \
	  log=$(NETLIST_DIR)/reset_$$order.log; \
	  $(NETLIST_SIM) $(NETLIST_LANE) $(NETLIST_TOP) tests/netlist/reset_tb.sv --top reset_tb +order=$$order \
	    > $$log 2>&1 || status=1; \
	  grep -E "^$$order: | reads | no rp_ack | unknown at |RESET (PASS|FAIL)" $$log || tail -4 $$log; \
	  grep -q 'RESET PASS' $$log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Power-down
# ----------------------------------------------------------------------------

# The bench's narrow run on the netlists, from a random start so that every
# unknown comes from the switched tiles. $(1) top netlist, $(2) log.
power_down_run = $(NETLIST_SIM) -initreg random:$(NETLIST_SEED) $(NETLIST_LANE) $(1) $(NETLIST_OFF) \
  tests/netlist/flop_watch.sv $(NETLIST_DIR)/flop_binds.sv $(NETLIST_BENCH) tests/netlist/power_down_tb.sv \
  --top power_down_tb +test=narrow +seed=$(NETLIST_SEED) +period_ns=$(NETLIST_PERIOD) > $(2) 2>&1

# The simulation alone misses a data bit left unclamped whose register never
# loads in narrow mode, so the clamps are also traced in the netlist.
check-power-down: $(NETLIST_DIR)/dec_top_switched.v $(NETLIST_DIR)/flop_binds.sv
	@echo $@
	@status=0; \
	$(NETLIST_PREPARE) clamps --top $(NETLIST_TOP) --tile $(NETLIST_LANE) --report $(NETLIST_DIR)/clamps.txt || status=1; \
	$(call power_down_run,$(NETLIST_DIR)/dec_top_switched.v,$(NETLIST_DIR)/power_down.log) || status=1; \
	grep -x 'BENCH PASS' $(NETLIST_DIR)/power_down.log || { grep 'BENCH' $(NETLIST_DIR)/power_down.log | tail -4; status=1; }; \
	grep 'POWER-DOWN' $(NETLIST_DIR)/power_down.log | tail -2; \
	grep -q 'POWER-DOWN PASS' $(NETLIST_DIR)/power_down.log || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Test capture
# ----------------------------------------------------------------------------

check-capture: $(NETLIST_DIR)/chains_top.f $(NETLIST_DIR)/dec_top_switched.v
	@echo $@
	@$(NETLIST_SIM) $(NETLIST_LANE) $(NETLIST_DIR)/dec_top_switched.v $(NETLIST_OFF) tests/netlist/capture_tb.sv \
	  --top capture_tb -f $(NETLIST_DIR)/chains_top.f > $(NETLIST_DIR)/capture.log 2>&1 \
	  || { grep -v '^ *Time:' $(NETLIST_DIR)/capture.log | tail -7; exit 1; }
	@tail -6 $(NETLIST_DIR)/capture.log | grep -v 'CAPTURE PASS'
	@grep 'CAPTURE PASS' $(NETLIST_DIR)/capture.log
