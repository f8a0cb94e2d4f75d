# hand-off views for chip integration, from a finished top and the slice's views
RXBB_HANDOFF_FROM ?= $(RXBB_BUILD)
RXBB_HANDOFF ?= $(RXBB_HANDOFF_FROM)/handoff
RXBB_HANDOFF_WORK := $(RXBB_HANDOFF)/work
RXBB_HANDOFF_CONSTRAINTS ?= constraints
RXBB_MODES := full narrow shift
RXBB_HANDOFF_CORNERS := slow typ fast

# The kit's extraction rules are nominal. Sign-off's slow and fast corners take 12% more and 12%
# less capacitance, the spread of the kit's max and min rule sets, and each hand-off file carries
# that scale in its capacitance unit.
RXBB_CAP_SCALE_slow := 1.12
RXBB_CAP_SCALE_typ := 1
RXBB_CAP_SCALE_fast := 0.88
RXBB_HANDOFF_SPEFS := $(foreach corner,$(RXBB_HANDOFF_CORNERS),$(RXBB_HANDOFF)/rxbb_$(corner).spef)

$(RXBB_HANDOFF_SPEFS): $(RXBB_HANDOFF)/rxbb_%.spef: $(RXBB_HANDOFF_FROM)/final.odb
	mkdir -p $(@D)
	awk -v scale=$(RXBB_CAP_SCALE_$*) 'found == 0 && /^\*D_NET / { exit } \
	    found == 0 && /^\*C_UNIT / { print "*C_UNIT", $$2 * scale, $$3; found = 1; next } { print } \
	    END { exit !found }' $(RXBB_HANDOFF_FROM)/final.spef > $@.part
	mv $@.part $@

# the kit's cells and memories at a corner, with the slice's view as handed off
rxbb_handoff_libs = $(filter-out %/corr_slice_$(1).lib,$(RXBB_LIBS_$(1))) $(RXBB_HANDOFF)/corr_slice_$(1).lib

# Ports of each mode's model that need an arc from the clock beside them, as pairs of a pattern
# and a clock. Narrow rate differs from full rate in the ADC's clock, and shift times the chains
# and the functional ports on clk_scan.
RXBB_HANDOFF_ARCS_full := adc_data* clk_fs cmd_data* clk_sys rx_data* clk_sys
RXBB_HANDOFF_ARCS_narrow := adc_data* clk_fs2 clk_fs2 clk_fs2 cmd_data* clk_sys rx_data* clk_sys
RXBB_HANDOFF_ARCS_shift := scan_in* clk_scan scan_out* clk_scan clk_scan clk_scan adc_data* clk_scan

# the asynchronous resets, which every mode bounds by set_max_delay alone
RXBB_HANDOFF_UNTIMED_INPUTS := rst_smp_n rst_sys_n

# the spare flops, whose clock is tied low until an ECO takes one
RXBB_HANDOFF_UNCLOCKED := spare_*

# Each mode at each corner: the standalone SDC, resolved in a session with the corner's tree, the
# timing model from it, and its check in a fresh timing session.
define rxbb_handoff_mode
$(RXBB_HANDOFF)/rxbb_$(1)_$(2).sdc: $(RXBB_HANDOFF_FROM)/final.odb $(RXBB_HANDOFF)/rxbb_$(2).spef $(RXBB_HANDOFF_CONSTRAINTS)/rxbb_$(1).sdc \
    $(RXBB_SLICE_VIEWS)/corr_slice_$(2).lib flow/rxbb_handoff_sdc.tcl
	mkdir -p $(RXBB_HANDOFF_WORK)
	CORNER_LIBS='$(RXBB_LIBS_$(2))' STAGE_IN=$(RXBB_HANDOFF_FROM)/final.odb SPEF=$(RXBB_HANDOFF)/rxbb_$(2).spef \
	    MODE_SDC=$(RXBB_HANDOFF_CONSTRAINTS)/rxbb_$(1).sdc HANDOFF_CORNER=$(2) HANDOFF_SDC=$$@.part \
	    $(call pnr,flow/rxbb_handoff_sdc.tcl) $(call rxbb_log,$(RXBB_HANDOFF_WORK)/sdc_$(1)_$(2).log)
	mv $$@.part $$@

$(RXBB_HANDOFF)/rxbb_$(1)_$(2).lib: $(RXBB_HANDOFF)/rxbb_$(1)_$(2).sdc $(RXBB_HANDOFF)/rxbb_$(2).spef flow/rxbb_views.tcl
	CORNER_LIBS='$(RXBB_LIBS_$(2))' STAGE_IN=$(RXBB_HANDOFF_FROM)/final.odb SPEF=$(RXBB_HANDOFF)/rxbb_$(2).spef \
	    HANDOFF_SDC=$$< MODEL_SDC=$(RXBB_HANDOFF_WORK)/rxbb_$(1)_$(2)_model.sdc MODEL_LIBRARY=rxbb_$(1)_$(2) \
	    MODEL_LIB=$$@.part $(call pnr,flow/rxbb_views.tcl) $(call rxbb_log,$(RXBB_HANDOFF_WORK)/lib_$(1)_$(2).log)
	mv $$@.part $$@

$(RXBB_HANDOFF_WORK)/check_$(1)_$(2).rpt: $(RXBB_HANDOFF)/rxbb_$(1)_$(2).sdc $(RXBB_HANDOFF)/rxbb_$(1)_$(2).lib \
    $(RXBB_HANDOFF)/rxbb.v $(RXBB_HANDOFF)/rxbb_$(2).spef $(RXBB_HANDOFF)/corr_slice_$(2).lib scripts/check_handoff.tcl
	rm -f $$@
	HANDOFF_LIBS='$(call rxbb_handoff_libs,$(2))' HANDOFF_NETLIST=$(RXBB_HANDOFF)/rxbb.v \
	    HANDOFF_SPEF=$(RXBB_HANDOFF)/rxbb_$(2).spef HANDOFF_SDC=$$< HANDOFF_MODEL=$(RXBB_HANDOFF)/rxbb_$(1)_$(2).lib \
	    HANDOFF_ARCS='$(RXBB_HANDOFF_ARCS_$(1))' HANDOFF_UNTIMED_INPUTS='$(RXBB_HANDOFF_UNTIMED_INPUTS)' \
	    HANDOFF_UNCLOCKED='$(RXBB_HANDOFF_UNCLOCKED)' \
	    HANDOFF_REPORT=$$@ sta -no_init -no_splash -exit scripts/check_handoff.tcl \
	    $(call rxbb_log,$(RXBB_HANDOFF_WORK)/check_$(1)_$(2).log)
endef

$(foreach mode,$(RXBB_MODES),$(foreach corner,$(RXBB_HANDOFF_CORNERS),\
    $(eval $(call rxbb_handoff_mode,$(mode),$(corner)))))

$(RXBB_HANDOFF)/rxbb.lef: $(RXBB_HANDOFF_FROM)/final.odb flow/rxbb_views.tcl
	mkdir -p $(RXBB_HANDOFF_WORK)
	ABSTRACT_LEF=$@.part STAGE_IN=$< $(call pnr,flow/rxbb_views.tcl) $(call rxbb_log,$(RXBB_HANDOFF_WORK)/lef.log)
	mv $@.part $@

$(RXBB_HANDOFF)/rxbb.gds: $(RXBB_HANDOFF_FROM)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(RXBB_HANDOFF)/rxbb.v: $(RXBB_HANDOFF_FROM)/final.odb
	mkdir -p $(@D)
	cp $(RXBB_HANDOFF_FROM)/final.v $@

RXBB_HANDOFF_SLICE := corr_slice.lef $(foreach corner,$(RXBB_HANDOFF_CORNERS),corr_slice_$(corner).lib)

$(addprefix $(RXBB_HANDOFF)/,$(RXBB_HANDOFF_SLICE)): $(RXBB_HANDOFF)/%: $(RXBB_SLICE_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

# the list of hand-off files, with what each was built from
RXBB_HANDOFF_SDCS := $(foreach mode,$(RXBB_MODES),$(foreach corner,$(RXBB_HANDOFF_CORNERS),rxbb_$(mode)_$(corner).sdc))
RXBB_HANDOFF_LIBS := $(RXBB_HANDOFF_SDCS:.sdc=.lib)
RXBB_HANDOFF_FILES := rxbb.gds rxbb.lef rxbb.v $(notdir $(RXBB_HANDOFF_SPEFS)) $(RXBB_HANDOFF_SDCS) $(RXBB_HANDOFF_LIBS) \
    $(RXBB_HANDOFF_SLICE)
RXBB_HANDOFF_CHECKS := $(foreach mode,$(RXBB_MODES),$(foreach corner,$(RXBB_HANDOFF_CORNERS),\
    $(RXBB_HANDOFF_WORK)/check_$(mode)_$(corner).rpt))

# mode, corner and source of each file
rxbb_handoff_words = $(subst _, ,$(basename $(1)))
rxbb_handoff_source = $(strip \
    $(if $(filter rxbb.gds,$(1)),all all $(RXBB_HANDOFF_FROM)/final.gds (the routed top merged with the GDS of the slice, \
        cells and memories)) \
    $(if $(filter rxbb.lef,$(1)),all all abstract of $(RXBB_HANDOFF_FROM)/final.odb) \
    $(if $(filter rxbb.v,$(1)),all all $(RXBB_HANDOFF_FROM)/final.v (netlist of $(RXBB_HANDOFF_FROM)/final.odb)) \
    $(if $(filter %.spef,$(1)),all $(word 2,$(call rxbb_handoff_words,$(1))) $(RXBB_HANDOFF_FROM)/final.spef with its \
        capacitance scaled by $(RXBB_CAP_SCALE_$(word 2,$(call rxbb_handoff_words,$(1))))) \
    $(if $(filter rxbb_%.sdc,$(1)),$(wordlist 2,3,$(call rxbb_handoff_words,$(1))) \
        $(RXBB_HANDOFF_CONSTRAINTS)/rxbb_$(word 2,$(call rxbb_handoff_words,$(1))).sdc resolved on $(RXBB_HANDOFF_FROM)/final.odb \
        with rxbb_$(word 3,$(call rxbb_handoff_words,$(1))).spef) \
    $(if $(filter rxbb_%.lib,$(1)),$(wordlist 2,3,$(call rxbb_handoff_words,$(1))) \
        $(RXBB_HANDOFF_FROM)/final.odb with $(basename $(1)).sdc less drivers and derates) \
    $(if $(filter corr_slice.lef,$(1)),all all $(RXBB_SLICE_VIEWS)/$(1) (abstract of build/corr_slice/final.odb)) \
    $(if $(filter corr_slice_%.lib,$(1)),all $(word 3,$(call rxbb_handoff_words,$(1))) $(RXBB_SLICE_VIEWS)/$(1) \
        (model of build/corr_slice/final.odb)))
rxbb_manifest_entries = $(foreach file,$(RXBB_HANDOFF_FILES),'$(file) $(call rxbb_handoff_source,$(file))')

# The folder must hold nothing else, since a file left from an earlier hand-off would pass for
# part of this one.
$(RXBB_HANDOFF)/MANIFEST.rst: $(addprefix $(RXBB_HANDOFF)/,$(RXBB_HANDOFF_FILES)) $(RXBB_HANDOFF_CHECKS) flow/rxbb_handoff.mk
	rm -f $@.part
	extra=$$(ls -A $(RXBB_HANDOFF) | grep -v -x -F $(addprefix -e ,$(RXBB_HANDOFF_FILES) MANIFEST.rst work)); \
	    if [ -n "$$extra" ]; then echo "$(RXBB_HANDOFF) holds files of no hand-off rule:" $$extra; exit 1; fi
	printf '%s\n' 'Hand-off views of rxbb' '======================' '' > $@.part
	printf 'Generated by ``make %s`` on %s from commit %s.\n\n' '$(or $(MAKECMDGOALS),all)' \
	    "$$(date '+%Y-%m-%d %H:%M %Z')" "$$(git describe --always --dirty)" >> $@.part
	printf '%s\n' '.. list-table::' '   :header-rows: 1' '' '   * - File' '     - Mode' '     - Corner' \
	    '     - Built from' '     - Written' '     - SHA-256, first 16 digits' >> $@.part
	for entry in $(rxbb_manifest_entries); do \
	    set -- $$entry; file=$$1; mode=$$2; corner=$$3; shift 3; \
	    printf '   * - ``%s``\n     - %s\n     - %s\n     - %s\n     - %s\n     - ``%s``\n' "$$file" "$$mode" "$$corner" \
	        "$$*" "$$(date -r $(RXBB_HANDOFF)/$$file '+%Y-%m-%d %H:%M')" \
	        "$$(sha256sum < $(RXBB_HANDOFF)/$$file | cut -c1-16)" || exit 1; \
	done >> $@.part
	printf '\n%s\n\n' 'The sources, as they were when this list was written:' >> $@.part
	for source in $(addprefix $(RXBB_HANDOFF_FROM)/,final.odb final.spef final.v final.gds); do \
	    printf -- '- ``%s``, written %s, SHA-256 starting ``%s``\n' $$source "$$(date -r $$source '+%Y-%m-%d %H:%M')" \
	        "$$(sha256sum < $$source | cut -c1-16)" || exit 1; \
	done >> $@.part
	printf '\n%s\n%s\n\n' 'Each SDC and model was read with the netlist and the SPEF of its corner in a fresh timing' \
	    'session, whose reports stand in work/ beside the logs:' >> $@.part
	for report in $(RXBB_HANDOFF_CHECKS); do \
	    awk '/^worst slack max/ { setup = $$4 } /^worst slack min/ { hold = $$4 } \
	        /^verdict / { sub(/^verdict hand-off /, ""); verdict = $$0 } \
	        END { if (verdict == "") exit 1; printf "- %s, worst setup slack %s ns, worst hold slack %s ns\n", verdict, setup, hold }' \
	        $$report || exit 1; \
	done >> $@.part
	mv $@.part $@

.PHONY: rxbb-handoff rxbb-handoff-check

rxbb-handoff: $(RXBB_HANDOFF)/MANIFEST.rst

rxbb-handoff-check: $(RXBB_HANDOFF_CHECKS)
	grep -h -e '^verdict' -e '^worst' -e '^problem' $^
