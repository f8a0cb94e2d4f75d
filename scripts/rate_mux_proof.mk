RATE_MUX_PROOF_BUILD ?= build/rate_mux_proof
RATE_MUX_PROOF_STUBS := rtl/clock_gate_latch.v rtl/clock_or2.v rtl/clock_buffer.v
RATE_MUX_PROOF_RUN = python3 scripts/rate_mux_proof.py --stub $(RATE_MUX_PROOF_STUBS)

# The mux of each release: 2.0 is rtl/, and each later release adds the next ECO patch to a copy. The
# patches apply to the whole source set, so each copy holds rtl/ and constraints/.
RATE_MUX_PROOF_PATCHES := $(sort $(wildcard eco/*.patch))
RATE_MUX_PROOF_RELEASES := $(words $(RATE_MUX_PROOF_PATCHES))

$(RATE_MUX_PROOF_BUILD)/stage_%/rtl/rate_clock_mux.v: rtl/rate_clock_mux.v $(RATE_MUX_PROOF_PATCHES)
	rm -rf $(RATE_MUX_PROOF_BUILD)/stage_$* && mkdir -p $(RATE_MUX_PROOF_BUILD)/stage_$*
	cp -r rtl constraints $(RATE_MUX_PROOF_BUILD)/stage_$*
	$(foreach patch,$(wordlist 1,$*,$(RATE_MUX_PROOF_PATCHES)),patch -s -d $(RATE_MUX_PROOF_BUILD)/stage_$* -p1 < $(patch) &&) true

$(RATE_MUX_PROOF_BUILD)/stage_0/rtl/rate_clock_mux.v: rtl/rate_clock_mux.v
	mkdir -p $(@D)
	cp $< $@

# The mux without its break-before-make terms, which must fail
$(RATE_MUX_PROOF_BUILD)/no_break_before_make/rate_clock_mux.v: rtl/rate_clock_mux.v
	mkdir -p $(@D)
	sed -e 's/ && !fs2_stage1 && !fs2_stage2;/;/' -e 's/ && !fs_stage1 && !fs_stage2;/;/' $< > $@
	! cmp -s $< $@

# The last release with the full-rate majority's third term taken out, a mutant that the bench leaves
# alive since the ports cannot reverse the select while a gate closes, must fail too
$(RATE_MUX_PROOF_BUILD)/no_reopen/rate_clock_mux.v: $(RATE_MUX_PROOF_BUILD)/stage_$(RATE_MUX_PROOF_RELEASES)/rtl/rate_clock_mux.v
	mkdir -p $(@D)
	sed -e 's/ || (fs_stage2 \&\& fs_want);/;/' $< > $@
	! cmp -s $< $@

# the last release must pass; each earlier one and the broken muxes must fail
.PHONY: rate-mux-proof
rate-mux-proof: $(foreach stage,$(shell seq 0 $(RATE_MUX_PROOF_RELEASES)),$(RATE_MUX_PROOF_BUILD)/stage_$(stage)/rtl/rate_clock_mux.v) \
    $(RATE_MUX_PROOF_BUILD)/no_break_before_make/rate_clock_mux.v $(RATE_MUX_PROOF_BUILD)/no_reopen/rate_clock_mux.v \
    scripts/rate_mux_proof.py
	@set -e; for stage in $$(seq 0 $(RATE_MUX_PROOF_RELEASES)); do \
	    expect=fail; [ $$stage = $(RATE_MUX_PROOF_RELEASES) ] && expect=pass; \
	    echo "stage $$stage (patches: $$(echo $(RATE_MUX_PROOF_PATCHES) | cut -d' ' -f1-$$stage)), expected to $$expect"; \
	    $(RATE_MUX_PROOF_RUN) --rtl $(RATE_MUX_PROOF_BUILD)/stage_$$stage/rtl/rate_clock_mux.v --expect $$expect \
	        --report $(RATE_MUX_PROOF_BUILD)/stage_$$stage.rpt; \
	done
	@echo "the mux without its break-before-make terms, expected to fail"
	@$(RATE_MUX_PROOF_RUN) --rtl $(RATE_MUX_PROOF_BUILD)/no_break_before_make/rate_clock_mux.v --expect fail \
	    --report $(RATE_MUX_PROOF_BUILD)/no_break_before_make.rpt
	@echo "the last release without the full-rate majority's third term, expected to fail"
	@$(RATE_MUX_PROOF_RUN) --rtl $(RATE_MUX_PROOF_BUILD)/no_reopen/rate_clock_mux.v --expect fail \
	    --report $(RATE_MUX_PROOF_BUILD)/no_reopen.rpt
	@echo "PASS rate mux proof: the last release passes, each earlier release and both broken muxes fail"
