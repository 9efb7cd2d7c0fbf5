# ----------------------------------------------------------------------------
# bench.mk  Testbench build and runs
# ----------------------------------------------------------------------------

# ============================================================================
# Sources
# ============================================================================
BENCH_DIR    ?= build/bench
BENCH_TOP    := alc_cluster_tb
BENCH_BIN    := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_JOBS   := 4
BENCH_PERIOD ?= 7.5

BENCH_RTL    ?= $(or $(RTL_FILES),rtl/alc_pkg.sv $(filter-out rtl/alc_pkg.sv,$(sort $(wildcard rtl/*.sv))))
BENCH_FILES  := tb/alc_tb_pkg.sv \
                tb/alc_tb_sequencer.sv \
                tb/alc_tb_stream_source.sv \
                tb/alc_tb_stream_sink.sv \
                tb/alc_tb_ring_driver.sv \
                tb/alc_cluster_tb.sv

# Kit models of the clock-gate cell and the SRAM macro
BENCH_KIT    ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
BENCH_MODELS ?= $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach sram,$(SRAMS),$(BENCH_KIT)/sg13g2_sram/verilog/$(sram).v)

# ============================================================================
# Runs
# ============================================================================
BENCH_RUNS        := workload random ops latency collide flow frames reset ring
BENCH_ARGS_random := +seed=1

BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps \
               -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
               --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
               --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP)

# ============================================================================
# Targets
# ============================================================================
.PHONY: bench bench-build bench-one

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_BUILD_CMD) $(BENCH_FLAGS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, Verilator's closing report aside, is BENCH
# PASS. Each command tolerates a failure so that every run is reported.
define bench_run
	start=$$(date +%s.%N); \
	$(BENCH_BIN) +verilator+seed+1 +test=$(1) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/run.$(1).log 2>&1 || true; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(BENCH_DIR)/run.$(1).log | tail -n 1 || true); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/run.$(1).log; then \
	    printf '%-10s pass  %6.2f s\n' $(1) $$seconds; \
	else \
	    printf '%-10s FAIL  %6.2f s  (%s)\n' $(1) $$seconds $(BENCH_DIR)/run.$(1).log; failed=1; \
	fi;
endef

bench: $(BENCH_BIN)
	@failed=0; \
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(run))) \
	exit $$failed

bench-one: $(BENCH_BIN)
	@test -n "$(RUN)" || { echo "bench-one needs RUN, one of: $(BENCH_RUNS)"; exit 1; }
	@failed=0; $(call bench_run,$(RUN)) \
	grep -e '^ERROR' -e '^FIGURE' $(BENCH_DIR)/run.$(RUN).log | head -n 40 || true; \
	exit $$failed
