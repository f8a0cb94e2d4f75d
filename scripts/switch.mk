include tools/switch.mk

SWITCH_BUILD ?= build/switch
SWITCH_SCRIPT ?= scripts/rate_mux_switch.tcl
SWITCH_TOP := build/rxbb

# the routed top with its extracted wires once it exists, the placed top until then
SWITCH_DB ?= $(firstword $(wildcard $(SWITCH_TOP)/final.odb) $(SWITCH_TOP)/5_detail_place.odb)
SWITCH_SPEF ?= $(if $(filter %/final.odb,$(SWITCH_DB)),$(wildcard $(SWITCH_TOP)/final.spef))

SWITCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SWITCH_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SWITCH_MEMORIES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SWITCH_MODELS := $(SWITCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SWITCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SWITCH_BENCH := tests/rate_mux/rate_mux_lane.sv tests/rate_mux/rate_mux_switch_tb.sv
SWITCH_CORNERS := slow typ fast
SWITCH_VALUES := min max

# Liberty of one corner: cells, memories, slice view
switch_libs = $(SWITCH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
    $(foreach memory,$(SWITCH_MEMORIES),$(SWITCH_KIT)/sg13g2_sram/lib/$(memory)_$(2).lib) \
    $(SWITCH_TOP)/views/corr_slice_$(3).lib

SWITCH_LAYOUT := SWITCH_DB=$(SWITCH_DB) SWITCH_SPEF=$(SWITCH_SPEF) SWITCH_OUT=$(SWITCH_BUILD)/run \
    SWITCH_SDF_OPTIONS='$(switch_sdf_options)' \
    SWITCH_SDC=constraints/rxbb.sdc SWITCH_RC=$(SWITCH_PLATFORM)/setRC.tcl \
    SWITCH_SLOW_LIBS='$(call switch_libs,slow_1p08V_125C,slow_1p08V_125C,slow)' \
    SWITCH_TYP_LIBS='$(call switch_libs,typ_1p20V_25C,typ_1p20V_25C,typ)' \
    SWITCH_FAST_LIBS='$(call switch_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast)' \
    SWITCH_LEFS='$(SWITCH_PLATFORM)/lef/sg13g2_tech.lef $(SWITCH_PLATFORM)/lef/sg13g2_stdcell.lef \
        $(foreach memory,$(SWITCH_MEMORIES),$(SWITCH_KIT)/sg13g2_sram/lef/$(memory).lef) $(SWITCH_TOP)/views/corr_slice.lef'

# a failing step shows the end of its log
switch_log = > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

.PHONY: rate-mux-switch

# the top's database is used as it stands and never rebuilt from here
rate-mux-switch: $(SWITCH_SCRIPT) scripts/rate_mux_switch.py $(SWITCH_BENCH)
	@test -f $(SWITCH_DB) || { echo "rate-mux-switch: no placed or routed top at $(SWITCH_DB)"; exit 1; }
	rm -rf $(SWITCH_BUILD)/run
	mkdir -p $(SWITCH_BUILD)/run
	$(SWITCH_LAYOUT) $(call pnr,$(SWITCH_SCRIPT)) \
	    $(call switch_log,$(SWITCH_BUILD)/run/layout.log)
	python3 scripts/rate_mux_switch.py cut --liberty $(word 1,$(call switch_libs,slow_1p08V_125C)) \
	    --netlist $(SWITCH_BUILD)/run/rxbb.v --output $(SWITCH_BUILD)/run/rate_mux_cut.v \
	    --sdf $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_BUILD)/run/rxbb_$(corner).sdf) \
	    --sdf-output $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_BUILD)/run/rate_mux_cut_$(corner).sdf)
	printf '%s\n' $(SWITCH_MODELS) $(SWITCH_BUILD)/run/rate_mux_cut.v $(SWITCH_BENCH) > $(SWITCH_BUILD)/run/switch.f
	for corner in $(SWITCH_CORNERS); do \
	    for value in $(SWITCH_VALUES); do \
	        log=$(SWITCH_BUILD)/run/$${corner}_$$value.log; \
	        { $(call simulate_timed,$(SWITCH_BUILD)/run/switch.f,rate_mux_switch_tb, \
	            +sdf=$(SWITCH_BUILD)/run/rate_mux_cut_$$corner.sdf +corner=$$corner,$$value) > $$log 2>&1; \
	          echo "exit status: $$?" >> $$log; } & \
	    done; \
	    wait; \
	done
	python3 scripts/rate_mux_switch.py report --layout-log $(SWITCH_BUILD)/run/layout.log --values $(words $(SWITCH_VALUES)) \
	    $(foreach corner,$(SWITCH_CORNERS),$(foreach value,$(SWITCH_VALUES),$(SWITCH_BUILD)/run/$(corner)_$(value).log))
