include tools/bench.mk

BENCH_BUILD ?= build/bench
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# the sources of design.json, taken from another folder when BENCH_RTL_DIR names a copy of rtl/
BENCH_RTL_DIR ?= rtl
BENCH_RTL := $(patsubst rtl/%,$(BENCH_RTL_DIR)/%, \
    $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# a run passes on its last line alone, and never with a failure line before it
define bench_run
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) > $(BENCH_BUILD)/$(1).f
	log=$(BENCH_BUILD)/$(1).log; start=$$(date +%s); \
	timeout 300 $(call simulate_bench,$(BENCH_BUILD)/$(1).f,rxbb_tb,1) +test=$(1) > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "$(1): the simulation failed"; exit 1; }; \
	tail -n 3 $$log; \
	if grep -q 'BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    echo "$(1): no BENCH PASS in $$log"; exit 1; \
	fi; \
	echo "$(1): BENCH PASS in $$(( $$(date +%s) - start )) s"
endef

.PHONY: bench-stop-last-symbol

# The design's bench list is full at the sign-off command's twelve runs, so this case runs here and as an
# extra bench of the sign-off configuration.
bench-stop-last-symbol: $(BENCH_RTL) $(BENCH_TB) $(wildcard tests/cases/stop_last_symbol/*.hex)
	$(call bench_run,stop_last_symbol)
