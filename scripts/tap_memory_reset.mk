# the sources of design.json, taken from another folder when TAP_MEMORY_RESET_RTL_DIR names a copy of rtl/
TAP_MEMORY_RESET_RTL_DIR ?= rtl
TAP_MEMORY_RESET_RTL := $(patsubst rtl/%,$(TAP_MEMORY_RESET_RTL_DIR)/%, \
    $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
TAP_MEMORY_RESET_TB := $(BENCH_TB) tests/tap_memory_reset/tap_memory_reset_tb.sv

# one folder for each source folder, so that a run on another folder builds its own copy
TAP_MEMORY_RESET_RUN := build/tap_memory_reset/$(subst /,_,$(patsubst %/,%,$(TAP_MEMORY_RESET_RTL_DIR)))

# The directed cases delay the clear of rx_sequencer and of the peak detector's band registers by 0.3 ns, with
# the fall 0.05, 0.15 or 0.25 ns before a sample edge in pass 2 of the second packet. The copy must find these
# names in its sources.
TAP_MEMORY_RESET_LATE := rx_sequencer peak_detector.band_valid peak_detector.band_pass2 \
    peak_detector.band_noise_valid
TAP_MEMORY_RESET_DIRECTED := $(foreach group,10 50 110,$(foreach lead,0.05 0.15 0.25,directed-$(group)-$(lead)))

# Each drawn case takes its group (10 to 110), its lead (0.02 to 8 ns) and the delay of every block from its own
# number. Half the blocks are delayed, each by up to TAP_MEMORY_RESET_SKEW ns.
TAP_MEMORY_RESET_SEED := 24
TAP_MEMORY_RESET_DRAWS := 24
TAP_MEMORY_RESET_SKEW := 4.0
TAP_MEMORY_RESET_DRAWN := $(foreach number,$(shell seq 1 $(TAP_MEMORY_RESET_DRAWS)), \
    drawn-$(shell expr $(TAP_MEMORY_RESET_SEED) \* 100 + $(number)))

TAP_MEMORY_RESET_LOGS := $(foreach case,$(TAP_MEMORY_RESET_DIRECTED) $(TAP_MEMORY_RESET_DRAWN), \
    $(TAP_MEMORY_RESET_RUN)/$(case).log)

$(TAP_MEMORY_RESET_RUN)/sources.f: design.json scripts/reset_skew_copy.py $(TAP_MEMORY_RESET_RTL) $(TAP_MEMORY_RESET_TB)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	python3 scripts/reset_skew_copy.py --source $(TAP_MEMORY_RESET_RTL_DIR) --build $(@D)/rtl --list $(@D)/copy.list \
	    $(foreach name,$(TAP_MEMORY_RESET_LATE),$(if $(findstring .,$(name)),--register,--module) $(name)) \
	    > $(@D)/blocks.txt || { cat $(@D)/blocks.txt; exit 1; }
	tail -n $(words $(TAP_MEMORY_RESET_LATE) x) $(@D)/blocks.txt
	printf '%s\n' +define+FUNCTIONAL $$(cat $(@D)/copy.list) $(TAP_MEMORY_RESET_TB) $(BENCH_MODELS) > $@

# A case that the simulator does not finish gets a failure line, so that every case leaves a verdict.
define tap_memory_reset_case
	printf '%s\n' "-f $<" +test=back_to_back +case=$(notdir $(basename $@)) $(1) > $(basename $@).f
	timeout 120 $(call simulate_bench,$(basename $@).f,tap_memory_reset_tb,1) > $@.part 2>&1 \
	    || echo "FAIL $(notdir $(basename $@)): the simulation ended with status $$?" >> $@.part
	mv $@.part $@
endef

$(TAP_MEMORY_RESET_RUN)/directed-%.log: $(TAP_MEMORY_RESET_RUN)/sources.f
	$(call tap_memory_reset_case,+u=$(word 1,$(subst -, ,$*)) +lead=$(word 2,$(subst -, ,$*)) \
	    $(foreach name,$(TAP_MEMORY_RESET_LATE),+reset_delay_$(name)=0.3))

$(TAP_MEMORY_RESET_RUN)/drawn-%.log: $(TAP_MEMORY_RESET_RUN)/sources.f
	$(call tap_memory_reset_case,+reset_skew_draw=$* +reset_skew_max=$(TAP_MEMORY_RESET_SKEW))

.PHONY: tap-memory-reset tap-memory-reset-cases

# Each run of the simulator takes more than one thread, so two cases run at a time.
TAP_MEMORY_RESET_JOBS ?= 2

tap-memory-reset-cases: $(TAP_MEMORY_RESET_LOGS)

tap-memory-reset:
	$(MAKE) --no-print-directory -j$(TAP_MEMORY_RESET_JOBS) -f $(firstword $(MAKEFILE_LIST)) tap-memory-reset-cases
	@failed=0; \
	for log in $(TAP_MEMORY_RESET_LOGS); do \
	    grep '^PASS \|^FAIL ' $$log | tail -n 1 | grep . || echo "FAIL $$log: no verdict"; \
	    if grep -q '^FAIL ' $$log || [ "$$(tail -n 1 $$log)" != "TAP MEMORY RESET PASS" ]; then \
	        failed=$$((failed + 1)); grep '^FAIL ' $$log | head -n 3 | grep -v 'failures$$'; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then \
	    echo "TAP MEMORY RESET FAIL in $$failed of $(words $(TAP_MEMORY_RESET_LOGS)) cases"; exit 1; \
	fi; \
	echo "TAP MEMORY RESET PASS"
