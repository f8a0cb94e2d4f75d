CORR_SLICE_BUILD := build/corr_slice
CORR_SLICE_DESIGN := designs/corr_slice.json
CORR_SLICE_SDC := constraints/corr_slice.sdc
CORR_SLICE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CORR_SLICE_DESIGN))

# the views that sign-off reads: the flow platform's for the cells, the kit's for the memory
CORR_SLICE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CORR_SLICE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CORR_SLICE_LIBS := $(CORR_SLICE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(CORR_SLICE_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CORR_SLICE_LEFS := $(CORR_SLICE_PLATFORM)/lef/sg13g2_tech.lef $(CORR_SLICE_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(CORR_SLICE_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# settings of the layout, by stage
CORR_SLICE_LAYOUT := DESIGN=corr_slice SDC=$(CORR_SLICE_SDC) \
    LEFS='$(CORR_SLICE_LEFS)' LIBS='$(CORR_SLICE_LIBS)' RC_FILE=$(CORR_SLICE_PLATFORM)/setRC.tcl \
    UTILIZATION=0.52 ASPECT=1.5 CORE_MARGIN=3.78 MACRO_HALO=20 \
    METAL5_WIDTH=2.0 METAL5_PITCH=20.0 METAL5_OFFSET=4.0 \
    TOPMETAL1_WIDTH=2.2 TOPMETAL1_PITCH=75.6 TOPMETAL1_OFFSET=13.6 \
    PIN_EDGES=bottom PLACE_DENSITY=0.65 SCAN_COLUMN=40 \
    EQUIVALENCE_NETLIST=$(CORR_SLICE_BUILD)/eq/net.v

# a failing step shows the end of its log
corr_slice_log = > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

$(CORR_SLICE_BUILD)/synth.v: $(CORR_SLICE_RTL) $(CORR_SLICE_DESIGN) $(CORR_SLICE_SDC) tools/synth.tcl
	mkdir -p $(@D)
	printf '%s\n' $(CORR_SLICE_RTL) > $(@D)/rtl.f
	$(call synthesize,corr_slice,$(@D)/rtl.f,$(CORR_SLICE_SDC),$@,$(CORR_SLICE_LIBS) $(CORR_SLICE_LEFS)) \
	    $(call corr_slice_log,$(@D)/synth.log)

$(CORR_SLICE_BUILD)/1_floorplan.odb: $(CORR_SLICE_BUILD)/synth.v flow/corr_slice_floorplan.tcl flow/open_design.tcl
	$(CORR_SLICE_LAYOUT) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/corr_slice_floorplan.tcl) \
	    $(call corr_slice_log,$(basename $@).log)

$(CORR_SLICE_BUILD)/2_scan_swap.odb: $(CORR_SLICE_BUILD)/1_floorplan.odb flow/scan_swap.tcl flow/open_design.tcl
	$(CORR_SLICE_LAYOUT) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/scan_swap.tcl) \
	    $(call corr_slice_log,$(basename $@).log)

$(CORR_SLICE_BUILD)/3_power_grid.odb: $(CORR_SLICE_BUILD)/2_scan_swap.odb flow/corr_slice_power_grid.tcl flow/open_design.tcl
	$(CORR_SLICE_LAYOUT) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/corr_slice_power_grid.tcl) \
	    $(call corr_slice_log,$(basename $@).log)

$(CORR_SLICE_BUILD)/4_global_place.odb: $(CORR_SLICE_BUILD)/3_power_grid.odb flow/corr_slice_global_place.tcl flow/open_design.tcl
	mkdir -p $(@D)/eq
	$(CORR_SLICE_LAYOUT) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/corr_slice_global_place.tcl) \
	    $(call corr_slice_log,$(basename $@).log)

$(CORR_SLICE_BUILD)/5_detail_place.odb: $(CORR_SLICE_BUILD)/4_global_place.odb flow/detail_place.tcl flow/open_design.tcl
	$(CORR_SLICE_LAYOUT) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/detail_place.tcl) \
	    $(call corr_slice_log,$(basename $@).log)

# placed timing of each sign-off mode at the slow corner
$(CORR_SLICE_BUILD)/timing_%.rpt: $(CORR_SLICE_BUILD)/5_detail_place.odb constraints/corr_slice_%.sdc flow/report_timing.tcl
	$(CORR_SLICE_LAYOUT) SDC=constraints/corr_slice_$*.sdc STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/report_timing.tcl) $(call corr_slice_log,$(basename $@).log)

# equivalence of the stitched netlist after global placement with the source
$(CORR_SLICE_BUILD)/eq/ref.v: $(CORR_SLICE_RTL) $(CORR_SLICE_DESIGN)
	mkdir -p $(@D)
	$(call lec_reference,corr_slice,$(CORR_SLICE_LIBS),scan_out,$@,$(CORR_SLICE_RTL)) \
	    $(call corr_slice_log,$(@D)/ref.log)

$(CORR_SLICE_BUILD)/eq/job.yaml: tools/corr_slice_lec.yaml
	mkdir -p $(@D)
	sed -e 's|@CELLS@|$(word 1,$(CORR_SLICE_LIBS))|' -e 's|@MEMORY@|$(word 2,$(CORR_SLICE_LIBS))|' $< > $@

.PHONY: corr_slice-synth corr_slice-place corr_slice-detail corr_slice-timing corr_slice-lec \
    corr_slice-early corr_slice-check-floorplan corr_slice-ci

corr_slice-synth: $(CORR_SLICE_BUILD)/synth.v

# the CI flow: synthesis through global placement
corr_slice-place: $(CORR_SLICE_BUILD)/4_global_place.odb

corr_slice-detail: $(CORR_SLICE_BUILD)/5_detail_place.odb

corr_slice-timing: $(CORR_SLICE_BUILD)/timing_full.rpt $(CORR_SLICE_BUILD)/timing_narrow.rpt $(CORR_SLICE_BUILD)/timing_shift.rpt
	grep -H -A1 'worst slack\|tns' $^

corr_slice-lec: $(CORR_SLICE_BUILD)/eq/ref.v $(CORR_SLICE_BUILD)/eq/job.yaml $(CORR_SLICE_BUILD)/4_global_place.odb
	cd $(CORR_SLICE_BUILD) && cd -P . && $(call lec,eq/job.yaml) $(call corr_slice_log,eq/run.log)

corr_slice-early: $(CORR_SLICE_BUILD)/5_detail_place.odb
	signoff run signoff/corr_slice.toml --early $(CORR_SLICE_BUILD)/5_detail_place.def

corr_slice-check-floorplan: $(CORR_SLICE_BUILD)/5_detail_place.odb scripts/check_floorplan.tcl
	$(CORR_SLICE_LAYOUT) STAGE_IN=$< SYNTH_NETLIST=$(CORR_SLICE_BUILD)/synth.v $(call pnr,scripts/check_floorplan.tcl)

corr_slice-ci: corr_slice-place corr_slice-lec corr_slice-early corr_slice-check-floorplan
