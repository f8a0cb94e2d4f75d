FLAT_BUILD := build/flat

# The routed levels. While the top is not routed, FLAT_STAGE=placed times its placed database with
# ideal clocks and FLAT_STAGE=cts the one with its tree, both without the top's wires.
FLAT_STAGE ?= final
FLAT_RUN := $(FLAT_BUILD)/$(FLAT_STAGE)
FLAT_SLICE_NETLIST ?= $(CORR_SLICE_BUILD)/final.v
FLAT_SLICE_SPEF ?= $(CORR_SLICE_BUILD)/final.spef
FLAT_TOP_DB_placed := $(RXBB_BUILD)/5_detail_place.odb
FLAT_TOP_DB_cts := $(RXBB_BUILD)/6_cts.odb
ifeq ($(FLAT_STAGE),final)
FLAT_TOP_NETLIST ?= $(RXBB_BUILD)/final.v
FLAT_TOP_SPEF ?= $(RXBB_BUILD)/final.spef
FLAT_TOP_TREE := 1
else ifneq ($(filter placed cts,$(FLAT_STAGE)),)
FLAT_TOP_NETLIST := $(FLAT_RUN)/rxbb.v
FLAT_TOP_SPEF :=
FLAT_TOP_TREE := $(if $(filter cts,$(FLAT_STAGE)),1,0)
else
$(error FLAT_STAGE is final, cts or placed, not $(FLAT_STAGE))
endif

# The levels' files are followed by date but never made from here, so that a check run in a shared
# tree does not rebuild another level's layout; build the final databases first.
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)

# sign-off corners: the kit's extraction rules are nominal, so the slow corner takes 12% more
# capacitance and the fast one 12% less, the spread of the kit's max and min rule sets
FLAT_LIBS_slow := $(RXBB_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach memory,$(RXBB_MEMORIES),$(RXBB_SRAM)/lib/$(memory)_slow_1p08V_125C.lib)
FLAT_LIBS_fast := $(RXBB_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach memory,$(RXBB_MEMORIES),$(RXBB_SRAM)/lib/$(memory)_fast_1p32V_m55C.lib)
FLAT_CAP_SCALE_slow ?= 1.12
FLAT_CAP_SCALE_fast ?= 0.88

# the specification's limits on the sample tree, from the corner clock ports
FLAT_INSERTION_LIMIT ?= 4.6
FLAT_SKEW_LIMIT ?= 0.6

FLAT_MODES := full narrow shift
FLAT_CLOCK_MODES := full narrow
FLAT_CORNERS := slow fast
FLAT_TIMING_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/$(mode)_$(corner).timing.rpt))
FLAT_CLOCK_REPORTS := $(foreach mode,$(FLAT_CLOCK_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/$(mode)_$(corner).clock.rpt))

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_log = > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# a report without its verdict line, or with any other verdict than PASS, fails
flat_verdict = status=0; for report in $(1); do \
        if [ -f $$report ]; then sed -n '/^summary$$/,/^verdict /p' $$report; else echo "$$report is missing"; fi; \
        grep -q '^verdict .*: PASS$$' $$report 2>/dev/null || status=1; echo; \
    done; exit $$status

# the databases below are read afresh on every run, since their rules are not followed from here
ifneq ($(FLAT_STAGE),final)
$(FLAT_RUN)/rxbb.v: scripts/flat_timing.tcl flat-fresh
	mkdir -p $(@D)
	FLAT_DB=$(FLAT_TOP_DB_$(FLAT_STAGE)) FLAT_DB_NETLIST=$@ $(call pnr,scripts/flat_timing.tcl) \
	    $(call flat_log,$(@D)/netlist.log)
endif

# a level whose flow leaves no parasitics, extracted from its final database: give
# FLAT_TOP_SPEF=build/flat/extracted/rxbb.spef, or FLAT_SLICE_SPEF with corr_slice
$(FLAT_BUILD)/extracted/%.spef: scripts/flat_timing.tcl flat-fresh
	mkdir -p $(@D)
	FLAT_DB=build/$*/final.odb FLAT_DB_NETLIST=$(basename $@).v FLAT_DB_SPEF=$@ FLAT_RC_FILE=$(RXBB_PLATFORM)/setRC.tcl \
	    FLAT_RCX_RULES=$(RXBB_PLATFORM)/IHP_rcx_patterns.rules \
	    $(call pnr,scripts/flat_timing.tcl) $(call flat_log,$(basename $@).log)

# one session for each mode and corner, which also reads the sample tree in full and narrow; the
# scaled copies of the parasitics go with the session
# an ECO stage's own copy of the constraints: FLAT_CONSTRAINTS=build/STAGE/source/constraints
FLAT_CONSTRAINTS ?= constraints

$(FLAT_RUN)/%.timing.rpt: $(FLAT_INPUTS) $(FLAT_MODES:%=$(FLAT_CONSTRAINTS)/rxbb_%.sdc) scripts/flat_timing.tcl scripts/flat_session.tcl \
        scripts/clock_insertion.tcl scripts/timing.mk
	mkdir -p $(@D)
	rm -f $(FLAT_RUN)/$*.timing.rpt $(FLAT_RUN)/$*.clock.rpt
	FLAT_STAGE=$(FLAT_STAGE) FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	    FLAT_SDC=$(FLAT_CONSTRAINTS)/rxbb_$(call flat_mode,$*).sdc FLAT_TOP_TREE=$(FLAT_TOP_TREE) \
	    FLAT_LIBS='$(FLAT_LIBS_$(call flat_corner,$*))' FLAT_CAP_SCALE=$(FLAT_CAP_SCALE_$(call flat_corner,$*)) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	    FLAT_WORK=$(FLAT_RUN)/$* FLAT_REPORT=$(FLAT_RUN)/$*.timing.rpt \
	    $(if $(filter $(FLAT_CLOCK_MODES),$(call flat_mode,$*)),FLAT_CLOCK_REPORT=$(FLAT_RUN)/$*.clock.rpt \
	        FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT)) \
	    $(call pnr,scripts/flat_timing.tcl) > $(FLAT_RUN)/$*.log 2>&1; status=$$?; rm -rf $(FLAT_RUN)/$*; \
	    [ $$status = 0 ] || { tail -n 30 $(FLAT_RUN)/$*.log; exit 1; }

$(FLAT_RUN)/%.clock.rpt: $(FLAT_RUN)/%.timing.rpt
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }

.PHONY: flat-timing clock-insertion flat-fresh

# setup and hold across both levels in every mode at both corners
flat-timing: $(FLAT_TIMING_REPORTS)
	@echo "flat timing on the $(FLAT_STAGE) top"; $(call flat_verdict,$^)

# insertion and skew of the sample tree at its registers and memories, slices included, in full and
# narrow at both corners
clock-insertion: $(FLAT_CLOCK_REPORTS)
	@echo "sample tree on the $(FLAT_STAGE) top"; $(call flat_verdict,$^)
