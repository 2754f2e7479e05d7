# ============================================================================
# sta.mk : flat timing of both levels in laypnr
# ============================================================================

ifndef CHECKS_DIR
$(error scripts/checks.mk must be included ahead of tools/sta.mk)
endif

# laypnr times the flat hierarchy from Liberty alone, with no LEF, about
# twenty times as fast as OpenSTA's own sta on the same script.
#
# Joint-input delays are off, as sign-off's timer has none. In narrow mode
# laypnr took the S1 registers of a switched lane, whose S0 inputs are
# clamped, for one signal and added 5 to 15 ps to each gate that they share
# (-90.2 against +72.0 ps at SS).
FLAT_TIMER = env FLAT_TIMER_SETUP='set_joint_inputs 0' taskset -c $(LAYOUT_CORES) laypnr -threads $(THREADS) -exit

.PHONY: flat-timing

# ----------------------------------------------------------------------------
# Every mode at the slow and fast corners
# ----------------------------------------------------------------------------

flat-timing: $(FLAT_VIEWS)
	@rm -rf $(CHECKS_DIR)/flat && mkdir -p $(CHECKS_DIR)/flat
	@printf '%-6s  %-6s  %9s  %9s  %9s  %9s  %10s  %10s  (ps)\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "tile setup" "tile hold"
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  run=$(CHECKS_DIR)/flat/$${mode}_$$corner; \
	  $(call flat_env,$$mode,$$corner) FLAT_PREFIX=$$run FLAT_ENDPOINTS="$(FLAT_ENDPOINTS)" $(FLAT_TIMER) scripts/flat_timing.tcl > $$run.log 2>&1 || status=1; \
	  grep -qE "^$$mode +$$corner .* PASS$$" $$run.log || status=1; \
	  grep -E "^(FAIL|input) " $$run.log; \
	  grep -E "^$$mode " $$run.log | tail -1 | grep . || echo "FAIL $$mode $$corner: no result, see $$run.log"; \
	done; done; \
	exit $$status
