include tools/rate_mux_reset.mk

RATE_MUX_RESET_BUILD ?= build/rate_mux_reset
RATE_MUX_RESET_BENCH := tests/rate_mux_reset/pulse_watch.sv tests/rate_mux_reset/rate_mux_reset_tb.sv
RATE_MUX_WINDOW_BENCH := tests/rate_mux_reset/pulse_watch.sv tests/rate_mux_reset/rate_mux_window_tb.sv

# the 24 phases of clk_fs2 against clk_fs that the switching simulation uses
RATE_MUX_RESET_PHASES := 0.0 1.001625 2.00325 3.004875 4.0065 5.008125 6.00975 7.011375 8.013 9.014625 10.01625 \
    11.017875 12.0195 13.021125 14.02275 15.024375 0.02 16.006 3.9865 4.0265 7.993 8.033 11.9995 12.0395

# cases as TEST-PHASE-RESET_AT
RATE_MUX_RESET_CASES := $(foreach phase,$(RATE_MUX_RESET_PHASES),phase-$(phase)-0 overlap-$(phase)-0 switch-$(phase)-0) \
    $(foreach phase,0.0 3.9865 12.0395,length-$(phase)-0 scan-$(phase)-0) \
    $(foreach phase,0.0 3.9865 12.0395,$(foreach start,0 100 333.3 1000,power_up-$(phase)-$(start)))

RATE_MUX_RESET_PATCHED := $(RATE_MUX_RESET_BUILD)/patched
RATE_MUX_RESET_FROZEN := $(RATE_MUX_RESET_BUILD)/frozen

# one case from its log's name
define rate_mux_reset_case
	set -- $(subst -, ,$*); \
	printf '%s\n' "-f $(@D)/sources.f" +test=$$1 +phase=$$2 +reset_at=$$3 > $(basename $@).f
	$(call simulate_four_state,$(basename $@).f,rate_mux_reset_tb,1) > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	grep -qx 'RATE MUX RESET PASS' $@.part || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@
endef

# the sources, and for comparison the same sources with release 2.0's rate mux
RATE_MUX_RESET_RELEASE_2_0 := tests/rate_mux/release_2_0/rate_clock_mux.v

$(RATE_MUX_RESET_PATCHED)/sources.f: design.json $(CHECKS_RTL) $(RATE_MUX_RESET_BENCH)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(CHECKS_RTL) $(RATE_MUX_RESET_BENCH) $(CHECKS_MODELS) > $@

$(RATE_MUX_RESET_FROZEN)/sources.f: design.json $(CHECKS_RTL) $(RATE_MUX_RESET_RELEASE_2_0) $(RATE_MUX_RESET_BENCH)
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(subst rtl/rate_clock_mux.v,$(RATE_MUX_RESET_RELEASE_2_0),$(CHECKS_RTL)) \
	    $(RATE_MUX_RESET_BENCH) $(CHECKS_MODELS) > $@

$(RATE_MUX_RESET_PATCHED)/%.log: $(RATE_MUX_RESET_PATCHED)/sources.f
	$(rate_mux_reset_case)

$(RATE_MUX_RESET_FROZEN)/%.log: $(RATE_MUX_RESET_FROZEN)/sources.f
	$(rate_mux_reset_case)

RATE_MUX_RESET_SUMMARY := 'joint resets from\|during switches\|joint reset of\|reset pairs\|after the resets fell\|scan mode changes'

# Power-up from random states of the rate mux, both resets falling at 1 ns, before the first clock edge. A pulse
# under 4.0 ns while the resets are low fails a run.
RATE_MUX_POWER_UP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12
RATE_MUX_POWER_UP_CASES := $(foreach phase,$(RATE_MUX_RESET_PHASES),$(foreach seed,$(RATE_MUX_POWER_UP_SEEDS),$(phase)-$(seed)))

define rate_mux_power_up_case
	mkdir -p $(@D)
	set -- $(subst -, ,$*); \
	printf '%s\n' "-f $(<D)/sources.f" +test=power_up +phase=$$1 +reset_at=1 +$(1) > $(basename $@).f; \
	$(call simulate_random_start,$(basename $@).f,rate_mux_reset_tb,$$2) > $@.part 2>&1; \
	grep -q 'RATE MUX RESET PASS' $@.part && echo pass >> $@.part || echo fail >> $@.part
	mv $@.part $@
endef

$(RATE_MUX_RESET_PATCHED)/power_up/%.log: $(RATE_MUX_RESET_PATCHED)/sources.f
	$(call rate_mux_power_up_case,judge_reset)

$(RATE_MUX_RESET_FROZEN)/power_up/%.log: $(RATE_MUX_RESET_FROZEN)/sources.f
	$(call rate_mux_power_up_case,judge_reset)

# The interface's rule after power-up: whole pulses and known levels from 40 ns after both resets fall. The same
# starts, each judged from there, must all pass on the sources.
$(RATE_MUX_RESET_PATCHED)/power_up_window/%.log: $(RATE_MUX_RESET_PATCHED)/sources.f
	$(call rate_mux_power_up_case,judge_window)

# the count of runs with a short pulse after the resets fell, and of starts that the resets did not clear
rate_mux_power_up_count = @echo "$(1): $$(grep -lx fail $(2) | wc -l) of $(words $(2)) runs with a pulse under 4.0 ns after \
    the resets fell, $$(grep -l 'already low at the start' $(2) | wc -l) starts not judged"

.PHONY: rate-mux-reset rate-mux-reset-frozen rate-mux-window rate-mux-window-frozen rate-mux-power-up \
    rate-mux-power-up-window

RATE_MUX_POWER_UP_WINDOW_LOGS := $(foreach case,$(RATE_MUX_POWER_UP_CASES),$(RATE_MUX_RESET_PATCHED)/power_up_window/$(case).log)

rate-mux-power-up-window: $(RATE_MUX_POWER_UP_WINDOW_LOGS)
	@echo "$$(grep -l 'already low at the start' $^ | wc -l) of $(words $^) starts with the select's clear low at the start, judged all the same"
	@echo "$$(grep -lx fail $^ | wc -l) of $(words $^) runs with a pulse under 4.0 ns or an unknown level later than 40 ns after the resets fell"
	! grep -lx fail $^

rate-mux-power-up: $(foreach case,$(RATE_MUX_POWER_UP_CASES),$(RATE_MUX_RESET_PATCHED)/power_up/$(case).log \
    $(RATE_MUX_RESET_FROZEN)/power_up/$(case).log)
	$(call rate_mux_power_up_count,patched,$(filter $(RATE_MUX_RESET_PATCHED)/%,$^))
	$(call rate_mux_power_up_count,frozen,$(filter $(RATE_MUX_RESET_FROZEN)/%,$^))
	grep -l 'pulse under 4.0 ns' $(filter $(RATE_MUX_RESET_PATCHED)/%,$^) | head -n 3

# run with -j2; each run of the simulator takes up to two threads
rate-mux-reset: $(foreach case,$(RATE_MUX_RESET_CASES),$(RATE_MUX_RESET_PATCHED)/$(case).log)
	grep -h $(RATE_MUX_RESET_SUMMARY) $^ | sort | uniq -c

rate-mux-reset-frozen: $(foreach case,$(RATE_MUX_RESET_CASES),$(RATE_MUX_RESET_FROZEN)/$(case).log)
	grep -h $(RATE_MUX_RESET_SUMMARY) $^ | sort | uniq -c

# The full-rate gate after a joint reset in narrow rate must open within the specification's bound, from each
# of the 64 reset points of the phase cases. The bound names the folder, so that a new bound runs them again.
# It is two periods of clk_fs2 for the narrow-rate stages to close, two of clk_fs for the full-rate stages to
# open and a half period to the first rising edge: 2 x 16.026 + 2 x 8.013 + 4.006 = 52.085 ns.
RATE_MUX_RETURN_LIMIT := 52.1
RATE_MUX_RETURN := $(RATE_MUX_RESET_PATCHED)/return_$(RATE_MUX_RETURN_LIMIT)

$(RATE_MUX_RETURN)/%.log: $(RATE_MUX_RESET_PATCHED)/sources.f
	mkdir -p $(@D)
	printf '%s\n' "-f $(<D)/sources.f" +test=phase +phase=$* +return_limit=$(RATE_MUX_RETURN_LIMIT) > $(basename $@).f
	$(call simulate_four_state,$(basename $@).f,rate_mux_reset_tb,1) > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	grep -qx 'RATE MUX RESET PASS' $@.part || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

.PHONY: rate-mux-return

rate-mux-return: $(foreach phase,$(RATE_MUX_RESET_PHASES),$(RATE_MUX_RETURN)/$(phase).log)
	grep -h 'joint resets from narrow' $^

# The mux with a delay on every wire into a flop, so that two flops may take one changing input apart. The same
# mux with each second stage only following its first must fail.
RATE_MUX_SKEW_BUILD := build/rate_mux_skew
RATE_MUX_SKEW_RUN = python3 scripts/rate_mux_skew.py --stub rtl/clock_gate_latch.v rtl/clock_or2.v rtl/clock_buffer.v

$(RATE_MUX_SKEW_BUILD)/following/rate_clock_mux.v: rtl/rate_clock_mux.v
	mkdir -p $(@D)
	sed -E 's/^( *)(fs2?)_stage2 <= .*;$$/\1\2_stage2 <= \2_stage1;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

.PHONY: rate-mux-skew

rate-mux-skew: rtl/rate_clock_mux.v $(RATE_MUX_SKEW_BUILD)/following/rate_clock_mux.v \
    scripts/rate_mux_skew.py scripts/rate_mux_proof.py
	mkdir -p $(RATE_MUX_SKEW_BUILD)
	$(RATE_MUX_SKEW_RUN) --rtl rtl/rate_clock_mux.v --report $(RATE_MUX_SKEW_BUILD)/present.rpt
	$(RATE_MUX_SKEW_RUN) --rtl $(RATE_MUX_SKEW_BUILD)/following/rate_clock_mux.v --expect fail \
	    --report $(RATE_MUX_SKEW_BUILD)/following.rpt

# Joint resets on the routed top with the delays of the switching simulation, swept across a clk_fs2 period in
# narrow rate and across the last step of a switch to narrow rate. For comparison the same sweeps run on the
# switching simulation's netlist of release 2.0 when RATE_MUX_WINDOW_FROZEN_RUN names its folder (built at that
# release's commit).
RATE_MUX_WINDOW_RUN ?= $(SWITCH_RUN)
RATE_MUX_WINDOW_FROZEN_RUN ?=
RATE_MUX_WINDOW_CORNERS := slow typ fast
RATE_MUX_WINDOW_PHASES := 0.0 3.9865
RATE_MUX_WINDOW_SWEEPS := narrow_0.0_0.05_321 switch_-8.0_0.02_500
RATE_MUX_WINDOW_CASES := $(foreach corner,$(RATE_MUX_WINDOW_CORNERS),$(foreach value,min max, \
    $(foreach phase,$(RATE_MUX_WINDOW_PHASES),$(foreach sweep,$(RATE_MUX_WINDOW_SWEEPS),$(corner)_$(value)_$(phase)_$(sweep)))))
RATE_MUX_WINDOW_PATCHED := $(RATE_MUX_RESET_BUILD)/window
RATE_MUX_WINDOW_FROZEN := $(RATE_MUX_RESET_BUILD)/window_frozen

define rate_mux_window_list
	@test -n "$(1)" || { echo "rate-mux-window: no switching run folder given"; exit 1; }
	@for input in $(1)/rxbb.v $(foreach corner,$(RATE_MUX_WINDOW_CORNERS),$(1)/rxbb_$(corner)_cells.sdf); do \
	    test -f $$input || { echo "rate-mux-window: no $$input"; exit 1; }; \
	done
	mkdir -p $(@D)
	cp $(1)/rxbb.v $(@D)/rxbb.v
	printf '%s\n' $(SWITCH_MODELS) $(SWITCH_SLICE_RTL) $(@D)/rxbb.v $(RATE_MUX_WINDOW_BENCH) > $@
endef

$(RATE_MUX_WINDOW_PATCHED)/window.f: $(RATE_MUX_WINDOW_BENCH)
	$(call rate_mux_window_list,$(RATE_MUX_WINDOW_RUN))

$(RATE_MUX_WINDOW_FROZEN)/window.f: $(RATE_MUX_WINDOW_BENCH)
	$(call rate_mux_window_list,$(RATE_MUX_WINDOW_FROZEN_RUN))

# one timed case from its log's name, CORNER_VALUE_PHASE_MODE_FROM_STEP_COUNT, with the delays of a run folder
define rate_mux_window_case
	set -- $(subst _, ,$*); \
	$(call simulate_timed,$<,rate_mux_window_tb,+sdf=$(1)/rxbb_$$1_cells.sdf +label=$$1_$$2 \
	    +phase=$$3 +mode=$$4 +from=$$5 +step=$$6 +count=$$7,$$2,$(basename $@).tchk) > $@.part 2>&1; \
	grep -qx 'RATE MUX WINDOW PASS' $@.part && echo pass >> $@.part || echo fail >> $@.part
	mv $@.part $@
endef

$(RATE_MUX_WINDOW_PATCHED)/%.log: $(RATE_MUX_WINDOW_PATCHED)/window.f
	$(call rate_mux_window_case,$(RATE_MUX_WINDOW_RUN))

$(RATE_MUX_WINDOW_FROZEN)/%.log: $(RATE_MUX_WINDOW_FROZEN)/window.f
	$(call rate_mux_window_case,$(RATE_MUX_WINDOW_FROZEN_RUN))

RATE_MUX_WINDOW_SUMMARY := 'joint resets,\|pulses under\|enable at its gate\|^pass$$\|^fail$$'

rate-mux-window: $(foreach case,$(RATE_MUX_WINDOW_CASES),$(RATE_MUX_WINDOW_PATCHED)/$(case).log)
	grep -h $(RATE_MUX_WINDOW_SUMMARY) $^
	! grep -qx fail $^

rate-mux-window-frozen: $(foreach case,$(RATE_MUX_WINDOW_CASES),$(RATE_MUX_WINDOW_FROZEN)/$(case).log)
	grep -h $(RATE_MUX_WINDOW_SUMMARY) $^
