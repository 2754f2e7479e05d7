# ============================================================================
# sim.mk : simulator commands for the top-level testbench
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

BENCH_TOP     := dec_tb
BENCH_FILES   := model/dec_model_pkg.sv tb/dec_tb_pkg.sv tb/dec_tb.sv
BENCH_TESTS   := workload narrow stack idiom ucode credits core_reset rp_reset regs power flush random
BENCH_DIR     ?= build/bench
BENCH_PERIOD  ?= 1.111
BENCH_SEED    ?= 1
BENCH_THREADS ?= 4
BENCH_RTL     ?= $(or $(TOP_RTL),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# The clock gate wrapper instantiates a kit cell, taken from the kit's own
# Verilog models as a library
BENCH_CELLS   ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_VERILATOR := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
BENCH_POPPY_LIST := $(BENCH_DIR)/poppy/files.f

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

$(BENCH_VERILATOR): $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator -j $(BENCH_THREADS) \
	  -v $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1

# every run from the project root, each ending in BENCH PASS
bench: $(BENCH_VERILATOR)
	@status=0; for test in $(BENCH_TESTS); do \
	  $(BENCH_VERILATOR) +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/verilator/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/verilator/$$test.log | tail -1); \
	  printf '%-12s %s\n' $$test "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------

$(BENCH_POPPY_LIST): $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' -v $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $@

bench-poppy: $(BENCH_POPPY_LIST)
	@status=0; for test in $(BENCH_TESTS); do \
	  poppy sim -f $(BENCH_POPPY_LIST) --top $(BENCH_TOP) --threads $(BENCH_THREADS) \
	    --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache \
	    +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/poppy/$$test.log 2>&1 || status=1; \
	  last=$$(tail -1 $(BENCH_DIR)/poppy/$$test.log); \
	  printf '%-12s %s\n' $$test "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

.PHONY: bench bench-poppy
