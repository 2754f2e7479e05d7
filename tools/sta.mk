# ============================================================================
# sta.mk : flat timing of both levels in laypnr
# ============================================================================

ifndef CHECKS_DIR
$(error scripts/checks.mk must be included ahead of tools/sta.mk)
endif

# laypnr times the flat hierarchy from Liberty alone, with no LEF, about
# twenty times as fast as OpenSTA's own sta on the same script.
FLAT_TIMER = taskset -c $(LAYOUT_CORES) laypnr -threads $(THREADS) -exit

# laypnr read narrow mode at SS 162 ps worse than OpenSTA on the same script
# and files (-90.2 against +72.0 ps), making the gates behind the case
# analysis 20 to 45 % slower, so narrow mode is timed in OpenSTA.
FLAT_OPEN_TIMER = sta -no_init -no_splash -exit
FLAT_TIMER_narrow = $(FLAT_OPEN_TIMER)

.PHONY: flat-timing demo-flat-period demo-flat-spef

# ----------------------------------------------------------------------------
# Every mode at the slow and fast corners
# ----------------------------------------------------------------------------

flat-timing: $(FLAT_VIEWS)
	@rm -rf $(CHECKS_DIR)/flat && mkdir -p $(CHECKS_DIR)/flat
	@printf '%-6s  %-6s  %9s  %9s  %9s  %9s  %10s  %10s  (ps)\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "tile setup" "tile hold"
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  run=$(CHECKS_DIR)/flat/$${mode}_$$corner; \
	  timer="$(FLAT_TIMER)"; [ $$mode = narrow ] && timer="$(FLAT_TIMER_narrow)"; \
	  $(call flat_env,$$mode,$$corner) FLAT_PREFIX=$$run $$timer scripts/flat_timing.tcl > $$run.log 2>&1 || status=1; \
	  grep -qE "^$$mode +$$corner .* PASS$$" $$run.log || status=1; \
	  grep -E "^(FAIL|$$mode) " $$run.log | tail -1 | grep . || echo "FAIL $$mode $$corner: no result, see $$run.log"; \
	done; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs that must fail
# ----------------------------------------------------------------------------

# The core clock at 900 ps in place of 1111.
demo-flat-period: $(FLAT_VIEWS)
	@mkdir -p $(CHECKS_DEMO)
	@sed 's/^\(create_clock -name clk .*-period\) 1111 /\1 900 /' constraints/dec_top_func.sdc > $(CHECKS_DEMO)/dec_top_func_900.sdc
	@grep -q -- '-period 900 ' $(CHECKS_DEMO)/dec_top_func_900.sdc
	@! $(call flat_env,func,SS) FLAT_SDC=$(CHECKS_DEMO)/dec_top_func_900.sdc FLAT_PREFIX=$(CHECKS_DEMO)/flat_period \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(CHECKS_DEMO)/flat_period.log 2>&1
	@grep -E '^func +SS +-[0-9.]+ .* FAIL$$' $(CHECKS_DEMO)/flat_period.log
	@echo "$@: the check failed as it should"

# The tile's parasitics with every capacitance three times its extracted value.
demo-flat-spef: $(FLAT_VIEWS)
	@mkdir -p $(CHECKS_DEMO)
	@awk '/^\*CAP/ { inside = 1; print; next } /^\*(RES|END)/ { inside = 0 } inside && NF >= 3 { $$NF = $$NF * 3 } { print }' \
	  $(FLAT_TILE_PARASITICS)/SS.spef > $(CHECKS_DEMO)/dec_lane_heavy.spef
	@! $(call flat_env,func,SS) FLAT_TILE_SPEF=$(CHECKS_DEMO)/dec_lane_heavy.spef FLAT_PREFIX=$(CHECKS_DEMO)/flat_spef \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(CHECKS_DEMO)/flat_spef.log 2>&1
	@grep -E '^func +SS +-[0-9.]+ .* FAIL$$' $(CHECKS_DEMO)/flat_spef.log
	@echo "$@: the check failed as it should"
