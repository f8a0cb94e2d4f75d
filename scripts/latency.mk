LATENCY_BUILD ?= build/latency
LATENCY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LATENCY_MODELS := $(LATENCY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(LATENCY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(LATENCY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# the design's sources, or a scratch copy of them given on the command line
LATENCY_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LATENCY_LOG := $(LATENCY_BUILD)/latency.log

.PHONY: latency

# a hung run ends after five minutes and fails like any other
latency: $(LATENCY_RTL) tests/latency/latency_tb.sv
	mkdir -p $(LATENCY_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(LATENCY_MODELS) $(LATENCY_RTL) tests/latency/latency_tb.sv \
	    > $(LATENCY_BUILD)/latency.f
	timeout 300 $(call simulate_four_state,$(LATENCY_BUILD)/latency.f,latency_tb,1) > $(LATENCY_LOG) 2>&1 \
	    || { tail -n 30 $(LATENCY_LOG); exit 1; }
	grep -q '^LATENCY PASS:' $(LATENCY_LOG) || { tail -n 30 $(LATENCY_LOG); exit 1; }
	test "$$(grep -c '^[a-z]* rate, slice [0-3]: [0-9]* edges' $(LATENCY_LOG))" -eq 8 \
	    || { echo "latency: $(LATENCY_LOG) lacks a figure for every slice and rate"; exit 1; }
	grep -H '^[a-z]* rate[,:] \|^LATENCY' $(LATENCY_LOG)
