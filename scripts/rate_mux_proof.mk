RATE_MUX_PROOF_BUILD ?= build/rate_mux_proof
RATE_MUX_PROOF_STUBS := rtl/clock_gate_latch.v rtl/clock_or2.v rtl/clock_buffer.v
RATE_MUX_PROOF_RUN = python3 scripts/rate_mux_proof.py --stub $(RATE_MUX_PROOF_STUBS)

# The mux of each release: 2.0 and 2.1 as they were released, kept as test inputs, and the present one in rtl/
RATE_MUX_PROOF_EARLIER := tests/rate_mux/release_2_0/rate_clock_mux.v tests/rate_mux/release_2_1/rate_clock_mux.v

# The mux without its break-before-make terms, which must fail
$(RATE_MUX_PROOF_BUILD)/no_break_before_make/rate_clock_mux.v: rtl/rate_clock_mux.v
	mkdir -p $(@D)
	sed -e 's/ && !fs2_stage1 && !fs2_stage2;/;/' -e 's/ && !fs_stage1 && !fs_stage2;/;/' $< > $@
	! cmp -s $< $@

# The present mux with the full-rate majority's third term taken out, a mutant that the bench leaves
# alive since the ports cannot reverse the select while a gate closes, must fail too
$(RATE_MUX_PROOF_BUILD)/no_reopen/rate_clock_mux.v: rtl/rate_clock_mux.v
	mkdir -p $(@D)
	sed -e 's/ || (fs_stage2 \&\& fs_want);/;/' $< > $@
	! cmp -s $< $@

# the present mux must pass; each earlier release and the broken muxes must fail
.PHONY: rate-mux-proof
rate-mux-proof: $(RATE_MUX_PROOF_EARLIER) rtl/rate_clock_mux.v $(RATE_MUX_PROOF_BUILD)/no_break_before_make/rate_clock_mux.v \
    $(RATE_MUX_PROOF_BUILD)/no_reopen/rate_clock_mux.v scripts/rate_mux_proof.py
	@mkdir -p $(RATE_MUX_PROOF_BUILD)
	@set -e; for rtl in $(RATE_MUX_PROOF_EARLIER); do \
	    release=$$(basename $$(dirname $$rtl)); \
	    echo "$$release ($$rtl), expected to fail"; \
	    $(RATE_MUX_PROOF_RUN) --rtl $$rtl --expect fail --report $(RATE_MUX_PROOF_BUILD)/$$release.rpt; \
	done
	@echo "the present mux (rtl/rate_clock_mux.v), expected to pass"
	@$(RATE_MUX_PROOF_RUN) --rtl rtl/rate_clock_mux.v --expect pass --report $(RATE_MUX_PROOF_BUILD)/present.rpt
	@echo "the mux without its break-before-make terms, expected to fail"
	@$(RATE_MUX_PROOF_RUN) --rtl $(RATE_MUX_PROOF_BUILD)/no_break_before_make/rate_clock_mux.v --expect fail \
	    --report $(RATE_MUX_PROOF_BUILD)/no_break_before_make.rpt
	@echo "the present mux without the full-rate majority's third term, expected to fail"
	@$(RATE_MUX_PROOF_RUN) --rtl $(RATE_MUX_PROOF_BUILD)/no_reopen/rate_clock_mux.v --expect fail \
	    --report $(RATE_MUX_PROOF_BUILD)/no_reopen.rpt
	@echo "PASS rate mux proof: the present mux passes, each earlier release and both broken muxes fail"
