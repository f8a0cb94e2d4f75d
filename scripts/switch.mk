include tools/switch.mk

SWITCH_BUILD ?= build/switch
SWITCH_SCRIPT ?= scripts/rate_mux_switch.tcl

# the routed top, its extracted wires and the slice views that it was timed with
SWITCH_DB ?= build/rxbb/final.odb
SWITCH_SPEF ?= $(basename $(SWITCH_DB)).spef
SWITCH_VIEWS ?= $(CORR_SLICE_BUILD)/views

# simulations at once, each on one thread
SWITCH_JOBS ?= 3

SWITCH_RUN := $(SWITCH_BUILD)/run
SWITCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SWITCH_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SWITCH_MEMORIES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SWITCH_MODELS := $(SWITCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(SWITCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(SWITCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SWITCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(SWITCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SWITCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SWITCH_SLICE_RTL := rtl/clock_gate.v rtl/sram_2p_256x32.v rtl/corr_delay_line.v rtl/corr_adder_tree.v \
    rtl/corr_accumulator.v rtl/corr_energy.v rtl/corr_noise.v rtl/corr_slice.v
SWITCH_BENCH := tests/rate_mux/clock_pulse_monitor.sv tests/rate_mux/rate_mux_switch_tb.sv
SWITCH_CORNERS := slow typ fast
SWITCH_VALUES := min max
SWITCH_LANES := $(shell seq 0 23)
SWITCH_SLICES := 4

# timing checks act only at the latches of the two clock gates, since the synchronizers sample asynchronous
# inputs on purpose. the joint reset sweep is placed against the narrow-rate gate's window
SWITCH_LATCHES := u_rate_mux.u_gate_fs.u_cell u_rate_mux.u_gate_fs2.u_cell
SWITCH_SWEPT_LATCH := u_rate_mux.u_gate_fs2.u_cell
SWITCH_RUNS := $(foreach corner,$(SWITCH_CORNERS),$(foreach value,$(SWITCH_VALUES),$(corner)_$(value)))

# the joint reset at the start of narrow rate is aimed with the delays of the narrow-rate stages, the full-rate first
# stage and the rate select
SWITCH_START_REGISTERS := u_rate_mux.fs2_stage1 u_rate_mux.fs2_stage2 u_rate_mux.fs_stage1 u_cfg_transfer.copy_rate

# Liberty of one corner: cells, memories, slice view
switch_libs = $(SWITCH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
    $(foreach memory,$(SWITCH_MEMORIES),$(SWITCH_KIT)/sg13g2_sram/lib/$(memory)_$(2).lib) \
    $(SWITCH_VIEWS)/corr_slice_$(3).lib

SWITCH_SLOW_LIBS := $(call switch_libs,slow_1p08V_125C,slow_1p08V_125C,slow)
SWITCH_TYP_LIBS := $(call switch_libs,typ_1p20V_25C,typ_1p20V_25C,typ)
SWITCH_FAST_LIBS := $(call switch_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast)
SWITCH_LEFS := $(SWITCH_PLATFORM)/lef/sg13g2_tech.lef $(SWITCH_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach memory,$(SWITCH_MEMORIES),$(SWITCH_KIT)/sg13g2_sram/lef/$(memory).lef) $(SWITCH_VIEWS)/corr_slice.lef

SWITCH_LAYOUT := SWITCH_DB=$(SWITCH_DB) SWITCH_SPEF=$(SWITCH_SPEF) SWITCH_OUT=$(SWITCH_RUN) \
    SWITCH_SDF_OPTIONS='$(switch_sdf_options)' SWITCH_SDC=constraints/rxbb.sdc \
    SWITCH_SLOW_LIBS='$(SWITCH_SLOW_LIBS)' SWITCH_TYP_LIBS='$(SWITCH_TYP_LIBS)' SWITCH_FAST_LIBS='$(SWITCH_FAST_LIBS)' \
    SWITCH_LEFS='$(SWITCH_LEFS)'

SWITCH_LOGS := $(foreach corner,$(SWITCH_CORNERS),$(foreach value,$(SWITCH_VALUES), \
    $(foreach lane,$(SWITCH_LANES),$(SWITCH_RUN)/$(corner)_$(value)_$(lane).log)))

# one lane at one corner and value, from the words CORNER VALUE LANE
switch_lane = $(call simulate_timed,$(SWITCH_RUN)/switch.f,rate_mux_switch_tb,+sdf=$(SWITCH_RUN)/rxbb_$$0_cells.sdf \
    +corner=$$0 +value=$$1 +lane=$$2 $(SWITCH_PLUSARGS) $$(cat $(SWITCH_RUN)/rxbb_$$0_$$1_window.f),$$1,$(SWITCH_RUN)/$$0_$$1_$$2.tchk) \
    > $(SWITCH_RUN)/$$0_$$1_$$2.log 2>&1; \
    echo "exit status: $$?" >> $(SWITCH_RUN)/$$0_$$1_$$2.log

# a failing step shows the end of its log
switch_log = > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

.PHONY: rate-mux-switch rate-mux-start

# the top's database is used as it stands and never rebuilt from here: its netlist, delays and aiming figures
define switch_prepare
	@for input in $(SWITCH_DB) $(SWITCH_SPEF) $(SWITCH_SLOW_LIBS) $(SWITCH_TYP_LIBS) $(SWITCH_FAST_LIBS) $(SWITCH_LEFS); do \
	    test -f $$input || { echo "$@: no $$input"; exit 1; }; \
	done
	rm -rf $(SWITCH_RUN)
	mkdir -p $(SWITCH_RUN)
	$(SWITCH_LAYOUT) $(call pnr,$(SWITCH_SCRIPT)) $(call switch_log,$(SWITCH_RUN)/layout.log)
	python3 scripts/rate_mux_switch.py sdf --drop-cell corr_slice --expect-dropped $(SWITCH_SLICES) \
	    --checks-at $(SWITCH_LATCHES) --latch $(SWITCH_SWEPT_LATCH) --start-registers $(SWITCH_START_REGISTERS) \
	    --sdf $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_RUN)/rxbb_$(corner).sdf) \
	    --output $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_RUN)/rxbb_$(corner)_cells.sdf) \
	    --window-output $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_RUN)/rxbb_$(corner)_VALUE_window.f)
	printf '%s\n' $(SWITCH_MODELS) $(SWITCH_SLICE_RTL) $(SWITCH_RUN)/rxbb.v $(SWITCH_BENCH) > $(SWITCH_RUN)/switch.f
endef

# every lane is a run of its own, and its log ends with the exit status, which the report reads
rate-mux-switch: $(SWITCH_SCRIPT) scripts/rate_mux_switch.py $(SWITCH_BENCH)
	$(switch_prepare)
	for corner in $(SWITCH_CORNERS); do for value in $(SWITCH_VALUES); do for lane in $(SWITCH_LANES); do \
	    echo $$corner $$value $$lane; \
	done; done; done | xargs -P $(SWITCH_JOBS) -n 3 sh -c '$(switch_lane)'
	for log in $(SWITCH_LOGS); do $(call switch_violations,$${log%.log}.tchk,$$log,$(SWITCH_LATCHES)); done
	python3 scripts/rate_mux_switch.py report --layout-log $(SWITCH_RUN)/layout.log --corners $(SWITCH_CORNERS) \
	    --values $(SWITCH_VALUES) --lanes $(words $(SWITCH_LANES)) $(SWITCH_LOGS)

# the joint reset at the start of narrow rate alone, all its points in one run for each corner and delay value
SWITCH_START_LOGS := $(foreach run,$(SWITCH_RUNS),$(SWITCH_RUN)/$(run)_0.log)

rate-mux-start: SWITCH_PLUSARGS := +start_only
rate-mux-start: $(SWITCH_SCRIPT) scripts/rate_mux_switch.py $(SWITCH_BENCH)
	$(switch_prepare)
	for corner in $(SWITCH_CORNERS); do for value in $(SWITCH_VALUES); do \
	    echo $$corner $$value 0; \
	done; done | xargs -P $(SWITCH_JOBS) -n 3 sh -c '$(switch_lane)'
	for log in $(SWITCH_START_LOGS); do $(call switch_violations,$${log%.log}.tchk,$$log,$(SWITCH_LATCHES)); done
	python3 scripts/rate_mux_switch.py report --start-only --layout-log $(SWITCH_RUN)/layout.log \
	    --corners $(SWITCH_CORNERS) --values $(SWITCH_VALUES) --lanes 1 $(SWITCH_START_LOGS)
