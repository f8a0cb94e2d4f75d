include tools/checks.mk

CHECKS_BUILD := build/checks
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MODELS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CHECKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# placed databases whose netlists are shifted; a later stage can be given on the command line
CORR_SLICE_SCAN_DB ?= build/corr_slice/5_detail_place.odb
RXBB_SCAN_DB ?= build/rxbb/5_detail_place.odb

FOUR_STATE_SEEDS ?= 1 2 3 4 5

# a failing step shows the end of its log
checks_log = > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# netlists, named after their stage and written whole or not at all
CORR_SLICE_SCAN_NETLIST := $(CHECKS_BUILD)/corr_slice/$(notdir $(basename $(CORR_SLICE_SCAN_DB))).v
RXBB_SCAN_NETLIST := $(CHECKS_BUILD)/rxbb/$(notdir $(basename $(RXBB_SCAN_DB))).v

$(CORR_SLICE_SCAN_NETLIST): $(CORR_SLICE_SCAN_DB) scripts/scan_shift.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@.part $(call pnr,scripts/scan_shift.tcl) $(call checks_log,$(basename $@).log)
	mv $@.part $@

$(RXBB_SCAN_NETLIST): $(RXBB_SCAN_DB) scripts/scan_shift.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@.part $(call pnr,scripts/scan_shift.tcl) $(call checks_log,$(basename $@).log)
	mv $@.part $@

# shift through every chain of a level: level, chain count, shift clock, inputs held, netlists (the level's first)
define scan_shift
	python3 scripts/scan_shift.py --top $(1) --chains $(2) --clock $(3) $(addprefix --set ,$(4)) \
	    --output $(CHECKS_BUILD)/$(1)/scan_chains.svh $(5) $(call checks_log,$(CHECKS_BUILD)/$(1)/trace.log)
	printf '%s\n' +define+FUNCTIONAL +incdir+$(CHECKS_BUILD)/$(1) $(CHECKS_MODELS) $(5) tests/scan/scan_shift_tb.sv \
	    > $(CHECKS_BUILD)/$(1)/scan_shift.f
	$(call simulate_netlist,$(CHECKS_BUILD)/$(1)/scan_shift.f,scan_shift_tb,1) \
	    $(call checks_log,$(CHECKS_BUILD)/$(1)/scan_shift.log)
	grep -qx 'SCAN SHIFT PASS' $(CHECKS_BUILD)/$(1)/scan_shift.log || { tail -n 30 $(CHECKS_BUILD)/$(1)/scan_shift.log; exit 1; }
	grep -H '^chain' $(CHECKS_BUILD)/$(1)/scan_shift.log
endef

# functional mode from X through both resets, a run a seed: folder, sources or netlists, simulation
define four_state
	mkdir -p $(CHECKS_BUILD)/$(1)
	printf '%s\n' +define+FUNCTIONAL $(2) tests/four_state/four_state_tb.sv $(CHECKS_MODELS) \
	    > $(CHECKS_BUILD)/$(1)/four_state.f
	for seed in $(FOUR_STATE_SEEDS); do \
	    log=$(CHECKS_BUILD)/$(1)/seed_$$seed.log; \
	    $(call $(3),$(CHECKS_BUILD)/$(1)/four_state.f,four_state_tb,$$seed) $(call checks_log,$$log); \
	    grep -qx 'FOUR STATE PASS' $$log || { tail -n 30 $$log; exit 1; }; \
	    grep -H 'resets asserted\|output checks' $$log; \
	done
endef

.PHONY: corr_slice-scan rxbb-scan four-state rxbb-four-state

corr_slice-scan: $(CORR_SLICE_SCAN_NETLIST) scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	$(call scan_shift,corr_slice,2,clk,scan_mode=1 scan_en=1 rst_n=1,$<)

# the top's netlist holds the slices as blocks, whose own netlists come after it
rxbb-scan: $(RXBB_SCAN_NETLIST) $(CORR_SLICE_SCAN_NETLIST) scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	$(call scan_shift,rxbb,8,clk_scan,scan_mode=1 scan_en=1 rst_smp_n=1 rst_sys_n=1,$(wordlist 1,2,$^))

four-state: $(CHECKS_RTL) tests/four_state/four_state_tb.sv
	$(call four_state,four_state,$(CHECKS_RTL),simulate_four_state)

# the same on the placed netlists, where each scan_out is driven by the last flop of its chain
rxbb-four-state: $(RXBB_SCAN_NETLIST) $(CORR_SLICE_SCAN_NETLIST) tests/four_state/four_state_tb.sv
	$(call four_state,rxbb_four_state,$(wordlist 1,2,$^),simulate_netlist)

# cells, diodes, hold buffers and cell area of both finished levels
CENSUS_DIODE := sg13g2_antennanp

.PHONY: census

census: $(CORR_SLICE_BUILD)/final.odb $(RXBB_BUILD)/final.odb scripts/cell_census.tcl
	for db in $(CORR_SLICE_BUILD)/final.odb $(RXBB_BUILD)/final.odb; do \
	    CENSUS_DB=$$db CENSUS_DIODE=$(CENSUS_DIODE) $(call pnr,scripts/cell_census.tcl) > $$db.census.log 2>&1 \
	        || { tail -n 20 $$db.census.log; exit 1; }; \
	    grep '^census' $$db.census.log; \
	done

# Registers that a reset of the other clock domain clears between two edges of their own clock,
# registers that a reset clears between two edges and that drive a memory's enable or address pins, and
# those that the other registers at these pins sample, on a synthesized netlist. Each one must have its
# reason in the specification's reset section.
RESET_CROSSINGS_NETLIST ?= $(RXBB_BUILD)/synth.v
# The slice's view gives only its pins here, so the view of its placed database serves, which CI builds too.
RESET_CROSSINGS_LIBS := $(RXBB_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach memory,$(RXBB_MEMORIES),$(RXBB_SRAM)/lib/$(memory)_typ_1p20V_25C.lib) $(RXBB_VIEWS)/corr_slice_typ.lib

# the slice on its own netlist, where rst_n is the sample reset
CORR_SLICE_RESET_CROSSINGS_NETLIST ?= $(CORR_SLICE_BUILD)/synth.v

.PHONY: reset-crossings corr_slice-reset-crossings

reset-crossings: $(RESET_CROSSINGS_NETLIST) $(RXBB_VIEWS)/corr_slice_typ.lib scripts/reset_crossings.py \
    scripts/gate_netlist.py doc/specification.rst
	python3 scripts/reset_crossings.py --netlist $< $(addprefix --lib ,$(RESET_CROSSINGS_LIBS)) \
	    --reasons doc/specification.rst

corr_slice-reset-crossings: $(CORR_SLICE_RESET_CROSSINGS_NETLIST) scripts/reset_crossings.py scripts/gate_netlist.py \
    doc/specification.rst
	python3 scripts/reset_crossings.py --netlist $< $(addprefix --lib ,$(CORR_SLICE_LIBS)) \
	    --domain clk=sample --reset sample=rst_n --reasons doc/specification.rst

# The slack of the 8 ns bounds from each reset port into the other domain's crossing-reset
# synchronizer, in every mode at the slow and the fast corner, on a finished sign-off run of the top
# with its own layout, parasitics and views. A report for the run record: the slack itself is
# judged by sign-off.
RESET_BOUNDS_RUN ?= build/signoff/rxbb
RESET_BOUNDS_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: reset-bounds

reset-bounds: scripts/reset_bounds.tcl
	@for mode in full narrow shift; do for corner in $(RESET_BOUNDS_CORNERS); do \
	    setup=$(RESET_BOUNDS_RUN)/timing/$$mode/$$corner/sta.tcl; \
	    libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$setup | tr -d '"'); \
	    test -n "$$libs" || { echo "reset-bounds: no Liberty list in $$setup"; exit 1; }; \
	    BOUNDS_LIBS="$$libs" BOUNDS_ODB=$(RESET_BOUNDS_RUN)/layout/final.odb \
	        BOUNDS_SPEF=$(RESET_BOUNDS_RUN)/parasitics/$$corner.spef BOUNDS_SDC=constraints/rxbb_$$mode.sdc \
	        BOUNDS_MODE=$$mode BOUNDS_CORNER=$$corner openroad -no_splash -no_init -exit scripts/reset_bounds.tcl \
	        > $(RESET_BOUNDS_RUN)/reset_bounds_$${mode}_$${corner}.log 2>&1 \
	        || { tail -n 5 $(RESET_BOUNDS_RUN)/reset_bounds_$${mode}_$${corner}.log; exit 1; }; \
	    grep '^bound' $(RESET_BOUNDS_RUN)/reset_bounds_$${mode}_$${corner}.log; \
	done; done
