RXBB_BUILD := build/rxbb
RXBB_DESIGN := design.json
RXBB_SDC := constraints/rxbb.sdc
RXBB_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RXBB_DESIGN))

# the top's netlist holds the slices as blocks, so their own sources stay out
RXBB_TOP_RTL := $(filter-out rtl/corr_%.v,$(RXBB_RTL))

# the slice's views, from its placed database
RXBB_SLICE_DB := build/corr_slice/5_detail_place.odb
RXBB_SLICE_SDC := constraints/corr_slice.sdc
RXBB_VIEWS := $(RXBB_BUILD)/views

RXBB_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
RXBB_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RXBB_MEMORIES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
RXBB_LIBS := $(RXBB_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach memory,$(RXBB_MEMORIES),$(RXBB_SRAM)/lib/$(memory)_slow_1p08V_125C.lib) \
    $(RXBB_VIEWS)/corr_slice_slow.lib
RXBB_LEFS := $(RXBB_PLATFORM)/lef/sg13g2_tech.lef $(RXBB_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach memory,$(RXBB_MEMORIES),$(RXBB_SRAM)/lef/$(memory).lef) \
    $(RXBB_VIEWS)/corr_slice.lef
RXBB_ROUTING_LAYERS := Metal2-TopMetal1

# settings of the layout, by stage
RXBB_FLOORPLAN := CORE_MARGIN=20 CHANNEL=40 MACRO_HALO=10 MACRO_SPACING=20 ADC_CORNER=450 TAP_GAP=40 \
    BAND_UTILIZATION=0.38 CORNER_PINS=250 ROUTING_LAYERS=$(RXBB_ROUTING_LAYERS) \
    CORNER_CELLS='u_rate_mux.* u_smp_scan_mux.* u_smp_rst_sync.* u_rate_rst_sync.* u_fs2_rst_sync.*'
RXBB_SCAN := NONSCAN='u_rate_mux.* u_*_rst_sync.*'

# the Metal5 straps run midway between two rails, ten rows apart, where the rails' vias up to
# TopMetal1 pass them by
RXBB_GRID := METAL5_WIDTH=2.0 METAL5_PITCH=37.8 METAL5_OFFSET=1.89 \
    TOPMETAL1_WIDTH=2.2 TOPMETAL1_PITCH=75.6 TOPMETAL1_OFFSET=13.6 \
    TOPMETAL2_WIDTH=4.0 TOPMETAL2_PITCH=75.6 TOPMETAL2_OFFSET=30.0
RXBB_PLACE := PLACE_DENSITY=0.55 SCAN_COLUMN=40

RXBB_LAYOUT := DESIGN=rxbb SDC=$(RXBB_SDC) \
    LEFS='$(RXBB_LEFS)' LIBS='$(RXBB_LIBS)' RC_FILE=$(RXBB_PLATFORM)/setRC.tcl \
    $(RXBB_FLOORPLAN) $(RXBB_SCAN) $(RXBB_GRID) $(RXBB_PLACE)

# a failing step shows the end of its log
rxbb_log = > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# views of the slice, one corner a session; the abstract comes with the slow one
$(RXBB_VIEWS)/corr_slice_%.lib: $(RXBB_SLICE_DB) $(RXBB_SLICE_SDC) flow/rxbb_slice_views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* SLICE_DB=$< SLICE_SDC=$(RXBB_SLICE_SDC) VIEW_DIR=$(@D) RC_FILE=$(RXBB_PLATFORM)/setRC.tcl \
	    $(call pnr,flow/rxbb_slice_views.tcl) $(call rxbb_log,$(@D)/$*.log)

$(RXBB_VIEWS)/corr_slice.lef: $(RXBB_VIEWS)/corr_slice_slow.lib

$(RXBB_BUILD)/synth.v: $(RXBB_TOP_RTL) $(RXBB_DESIGN) $(RXBB_SDC) tools/synth.tcl $(RXBB_VIEWS)/corr_slice.lef
	mkdir -p $(@D)
	printf '%s\n' $(RXBB_TOP_RTL) > $(@D)/rtl.f
	$(call synthesize,rxbb,$(@D)/rtl.f,$(RXBB_SDC),$@,$(RXBB_LIBS) $(RXBB_LEFS)) \
	    $(call rxbb_log,$(@D)/synth.log)

$(RXBB_BUILD)/1_floorplan.odb: $(RXBB_BUILD)/synth.v flow/rxbb_floorplan.tcl flow/open_design.tcl flow/rxbb.mk
	$(RXBB_LAYOUT) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/rxbb_floorplan.tcl) \
	    $(call rxbb_log,$(basename $@).log)

$(RXBB_BUILD)/2_scan_swap.odb: $(RXBB_BUILD)/1_floorplan.odb flow/rxbb_scan_swap.tcl flow/open_design.tcl flow/rxbb.mk
	$(RXBB_LAYOUT) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/rxbb_scan_swap.tcl) \
	    $(call rxbb_log,$(basename $@).log)

$(RXBB_BUILD)/3_power_grid.odb: $(RXBB_BUILD)/2_scan_swap.odb flow/rxbb_power_grid.tcl flow/open_design.tcl flow/rxbb.mk
	$(RXBB_LAYOUT) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/rxbb_power_grid.tcl) \
	    $(call rxbb_log,$(basename $@).log)

$(RXBB_BUILD)/4_global_place.odb: $(RXBB_BUILD)/3_power_grid.odb flow/rxbb_global_place.tcl flow/open_design.tcl flow/rxbb.mk
	$(RXBB_LAYOUT) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/rxbb_global_place.tcl) \
	    $(call rxbb_log,$(basename $@).log)

$(RXBB_BUILD)/5_detail_place.odb: $(RXBB_BUILD)/4_global_place.odb flow/rxbb_detail_place.tcl flow/open_design.tcl flow/rxbb.mk
	$(RXBB_LAYOUT) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/rxbb_detail_place.tcl) \
	    $(call rxbb_log,$(basename $@).log)

# placed timing of each sign-off mode at the slow corner
$(RXBB_BUILD)/timing_%.rpt: $(RXBB_BUILD)/5_detail_place.odb constraints/rxbb_%.sdc flow/report_timing.tcl
	$(RXBB_LAYOUT) SDC=constraints/rxbb_$*.sdc STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/report_timing.tcl) $(call rxbb_log,$(basename $@).log)

# the floorplan targets, on the placed design or on any other DEF
RXBB_CHECK_DEF ?= $(RXBB_BUILD)/5_detail_place.def
rxbb_check = CHECK_DEF=$(1) CHECK_LEFS='$(RXBB_LEFS)' CHECK_ROUTING_LAYERS=$(RXBB_ROUTING_LAYERS) \
    openroad -exit -no_init scripts/check_channels.tcl

.PHONY: rxbb-views rxbb-synth rxbb-floorplan rxbb-place rxbb-timing rxbb-early rxbb-check-channels rxbb-ci

rxbb-views: $(RXBB_VIEWS)/corr_slice_slow.lib $(RXBB_VIEWS)/corr_slice_typ.lib $(RXBB_VIEWS)/corr_slice_fast.lib

rxbb-synth: $(RXBB_BUILD)/synth.v

rxbb-floorplan: $(RXBB_BUILD)/1_floorplan.odb

# the top through detailed placement with the slice's abstract
rxbb-place: $(RXBB_BUILD)/5_detail_place.odb

rxbb-timing: $(RXBB_BUILD)/timing_full.rpt $(RXBB_BUILD)/timing_narrow.rpt $(RXBB_BUILD)/timing_shift.rpt
	grep -H -A1 'worst slack\|tns' $^

# on the placed design, whose chains are stitched: the scan outputs' exceptions match no path in
# the synthesized netlist
rxbb-early: rxbb-views $(RXBB_BUILD)/5_detail_place.odb
	signoff run signoff/rxbb.toml --early $(RXBB_BUILD)/5_detail_place.def -D slice_views=$(RXBB_VIEWS) -j 4

rxbb-check-channels: $(RXBB_BUILD)/5_detail_place.odb
	$(call rxbb_check,$(RXBB_CHECK_DEF))

rxbb-ci: rxbb-early rxbb-check-channels
