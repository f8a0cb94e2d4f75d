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

# the pins that release 1.3 handed over, which the chip is built for
CORR_SLICE_PIN_TABLE := flow/corr_slice_pins.csv

# settings of the layout, by stage
CORR_SLICE_LAYOUT := DESIGN=corr_slice SDC=$(CORR_SLICE_SDC) \
    LEFS='$(CORR_SLICE_LEFS)' LIBS='$(CORR_SLICE_LIBS)' RC_FILE=$(CORR_SLICE_PLATFORM)/setRC.tcl \
    CORE_WIDTH=941.28 CORE_HEIGHT=627.48 ASPECT=1.5 CORE_MARGIN=3.78 MACRO_HALO=20 \
    METAL5_WIDTH=2.0 METAL5_PITCH=20.0 METAL5_OFFSET=4.0 \
    TOPMETAL1_WIDTH=2.2 TOPMETAL1_PITCH=75.6 TOPMETAL1_OFFSET=13.6 \
    PIN_EDGES=bottom PIN_TABLE=$(CORR_SLICE_PIN_TABLE) PLACE_DENSITY=0.65 SCAN_COLUMN=40 \
    EQUIVALENCE_NETLIST=$(CORR_SLICE_BUILD)/eq/net.v

# Spare cells for metal-only changes, the same mix at both levels, in clusters on a grid over the
# core. The nand2 inputs are tied high and every other input low, and a tie cell takes at most the
# SDC's fanout limit of loads.
SPARE_MIX := SPARE_PREFIX=spare_ SPARE_TIE_LOADS=8 SPARE_REACH=150 \
    SPARE_CELLS='sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_dfrbp_1 1' \
    SPARE_TIE_HIGH='sg13g2_nand2_2/A sg13g2_nand2_2/B'
CORR_SLICE_SPARES := $(SPARE_MIX) SPARE_PITCH='156.88 125.5'

# the other corners, for repair from the clock tree on and for the timing views
CORR_SLICE_LIBS_slow := $(CORR_SLICE_LIBS)
CORR_SLICE_LIBS_typ := $(CORR_SLICE_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(CORR_SLICE_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
CORR_SLICE_LIBS_fast := $(CORR_SLICE_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(CORR_SLICE_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# the layouts that the GDS takes its cells from; the memory's GDS holds empty placeholders
CORR_SLICE_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(CORR_SLICE_SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
CORR_SLICE_GDS_EMPTY := RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# from the clock tree on, each stage repairs at the slow and the fast corner
CORR_SLICE_CORNERS := LIBS= SLOW_LIBS='$(CORR_SLICE_LIBS_slow)' FAST_LIBS='$(CORR_SLICE_LIBS_fast)' \
    RCX_RULES=$(CORR_SLICE_PLATFORM)/IHP_rcx_patterns.rules \
    DONT_USE='sg13g2_sighold sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_* sg13g2_sdfrbp_* sg13g2_sdfbbp_1'

CORR_SLICE_CTS := CTS_CLUSTER_SIZE=8 CTS_BUF_DISTANCE=600 CTS_MAX_SKEW=0.05 SETUP_MARGIN=0.1 HOLD_MARGIN=0.1

CORR_SLICE_GLOBAL_ROUTE := METAL1_ADJUSTMENT=0.9 METAL2_ADJUSTMENT=0.65 METAL3_ADJUSTMENT=0.5 UPPER_ADJUSTMENT=0.15 \
    SETUP_MARGIN=0.1 HOLD_MARGIN=0.1 ANTENNA_MARGIN=10

# a failing step shows the end of its log
corr_slice_log = > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

$(CORR_SLICE_BUILD)/synth.v: $(CORR_SLICE_RTL) $(CORR_SLICE_DESIGN) $(CORR_SLICE_SDC) tools/synth.tcl
	mkdir -p $(@D)
	printf '%s\n' $(CORR_SLICE_RTL) > $(@D)/rtl.f
	$(call synthesize,corr_slice,$(@D)/rtl.f,$(CORR_SLICE_SDC),$@,$(CORR_SLICE_LIBS) $(CORR_SLICE_LEFS)) \
	    $(call corr_slice_log,$(@D)/synth.log)

$(CORR_SLICE_BUILD)/1_floorplan.odb: $(CORR_SLICE_BUILD)/synth.v flow/corr_slice_floorplan.tcl flow/open_design.tcl \
    flow/pin_table.tcl $(CORR_SLICE_PIN_TABLE)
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

$(CORR_SLICE_BUILD)/5_detail_place.odb: $(CORR_SLICE_BUILD)/4_global_place.odb flow/detail_place.tcl flow/spare_cells.tcl \
    flow/open_design.tcl
	$(CORR_SLICE_LAYOUT) $(CORR_SLICE_SPARES) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/detail_place.tcl) \
	    $(call corr_slice_log,$(basename $@).log)

$(CORR_SLICE_BUILD)/6_cts.odb: $(CORR_SLICE_BUILD)/5_detail_place.odb flow/corr_slice_cts.tcl flow/open_corners.tcl flow/open_design.tcl
	$(CORR_SLICE_LAYOUT) $(CORR_SLICE_CORNERS) $(CORR_SLICE_CTS) STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/corr_slice_cts.tcl) $(call corr_slice_log,$(basename $@).log)

$(CORR_SLICE_BUILD)/7_global_route.odb: $(CORR_SLICE_BUILD)/6_cts.odb flow/corr_slice_global_route.tcl \
    flow/open_corners.tcl flow/open_design.tcl
	$(CORR_SLICE_LAYOUT) $(CORR_SLICE_CORNERS) $(CORR_SLICE_GLOBAL_ROUTE) STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/corr_slice_global_route.tcl) $(call corr_slice_log,$(basename $@).log)

$(CORR_SLICE_BUILD)/8_detail_route.odb: $(CORR_SLICE_BUILD)/7_global_route.odb flow/corr_slice_route.tcl flow/open_corners.tcl flow/open_design.tcl
	$(CORR_SLICE_LAYOUT) $(CORR_SLICE_CORNERS) ANTENNA_MARGIN=10 STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/corr_slice_route.tcl) $(call corr_slice_log,$(basename $@).log)

$(CORR_SLICE_BUILD)/final.odb: $(CORR_SLICE_BUILD)/8_detail_route.odb flow/corr_slice_finish.tcl flow/open_corners.tcl flow/open_design.tcl
	$(CORR_SLICE_LAYOUT) $(CORR_SLICE_CORNERS) FILL_CELLS='sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1' \
	    STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/corr_slice_finish.tcl) $(call corr_slice_log,$(basename $@).log)

$(CORR_SLICE_BUILD)/final.gds: $(CORR_SLICE_BUILD)/final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(CORR_SLICE_BUILD)/final.def --lef $(CORR_SLICE_LEFS) \
	    --gds $(CORR_SLICE_GDS) --map $(CORR_SLICE_PLATFORM)/sg13g2.map --allow-empty '$(CORR_SLICE_GDS_EMPTY)' \
	    --output $@ $(call corr_slice_log,$(basename $@).gds.log)

# views for the top: the abstract, and the timing model of each corner in a session of its own
corr_slice_view = VIEW=$(1) CORNER_LIBS='$(CORR_SLICE_LIBS_$(2))' LEFS='$(CORR_SLICE_LEFS)' SDC=$(CORR_SLICE_SDC) \
    SPEF=$(CORR_SLICE_BUILD)/final.spef VIEW_DIR=$(CORR_SLICE_BUILD)/views STAGE_IN=$(CORR_SLICE_BUILD)/final.odb \
    $(call pnr,flow/corr_slice_views.tcl) $(call corr_slice_log,$(CORR_SLICE_BUILD)/views/corr_slice_$(1).log)

$(CORR_SLICE_BUILD)/views/corr_slice.lef: $(CORR_SLICE_BUILD)/final.odb flow/corr_slice_views.tcl
	mkdir -p $(@D)
	$(call corr_slice_view,abstract,slow)

$(CORR_SLICE_BUILD)/views/corr_slice_%.lib: $(CORR_SLICE_BUILD)/final.odb $(CORR_SLICE_SDC) flow/corr_slice_views.tcl
	mkdir -p $(@D)
	$(call corr_slice_view,$*,$*)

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

# The pin table is written once, from the build folder of release 1.4, whose slice is release
# 1.3's, so the normal build only reads it: make pin-tables RELEASE_BUILD=DIR
corr_slice-pin-table:
	@test -d "$(RELEASE_BUILD)" || { echo "RELEASE_BUILD must name the build folder of release 1.4"; exit 1; }
	python3 scripts/write_pin_table.py --lef $(RELEASE_BUILD)/corr_slice/views/corr_slice.lef \
	    --def $(RELEASE_BUILD)/corr_slice/final.def --release-build $(RELEASE_BUILD) --output $(CORR_SLICE_PIN_TABLE)

.PHONY: corr_slice-pin-table

.PHONY: corr_slice-synth corr_slice-place corr_slice-detail corr_slice-cts corr_slice-global-route corr_slice-route corr_slice-final corr_slice-gds corr_slice-views corr_slice-timing corr_slice-lec \
    corr_slice-early corr_slice-check-floorplan corr_slice-ci

corr_slice-synth: $(CORR_SLICE_BUILD)/synth.v

# the CI flow: synthesis through global placement
corr_slice-place: $(CORR_SLICE_BUILD)/4_global_place.odb

corr_slice-detail: $(CORR_SLICE_BUILD)/5_detail_place.odb

corr_slice-cts: $(CORR_SLICE_BUILD)/6_cts.odb

corr_slice-global-route: $(CORR_SLICE_BUILD)/7_global_route.odb

corr_slice-route: $(CORR_SLICE_BUILD)/8_detail_route.odb

corr_slice-final: $(CORR_SLICE_BUILD)/final.odb

corr_slice-gds: $(CORR_SLICE_BUILD)/final.gds

corr_slice-views: $(CORR_SLICE_BUILD)/views/corr_slice.lef $(addprefix $(CORR_SLICE_BUILD)/views/corr_slice_,slow.lib typ.lib fast.lib)

corr_slice-timing: $(CORR_SLICE_BUILD)/timing_full.rpt $(CORR_SLICE_BUILD)/timing_narrow.rpt $(CORR_SLICE_BUILD)/timing_shift.rpt
	grep -H -A1 'worst slack\|tns' $^

corr_slice-lec: $(CORR_SLICE_BUILD)/eq/ref.v $(CORR_SLICE_BUILD)/eq/job.yaml $(CORR_SLICE_BUILD)/4_global_place.odb
	cd $(CORR_SLICE_BUILD) && cd -P . && $(call lec,eq/job.yaml) $(call corr_slice_log,eq/run.log)

corr_slice-early: $(CORR_SLICE_BUILD)/5_detail_place.odb
	signoff run signoff/corr_slice.toml --early $(CORR_SLICE_BUILD)/5_detail_place.def

# items of the check that stand open in signoff/pending, as corr_slice-floorplan-ITEM
CORR_SLICE_FLOORPLAN_OPEN = $(shell sed -n 's/^corr_slice-floorplan-\([a-z_]*\)[[:space:]].*/\1/p' signoff/pending 2>/dev/null)

# the pins against the pin table, or against another table given here
CORR_SLICE_CHECK_PINS ?= $(CORR_SLICE_PIN_TABLE)

corr_slice-check-floorplan: $(CORR_SLICE_BUILD)/5_detail_place.odb scripts/check_floorplan.tcl scripts/check_spares.tcl
	$(CORR_SLICE_LAYOUT) $(CORR_SLICE_SPARES) STAGE_IN=$< SYNTH_NETLIST=$(CORR_SLICE_BUILD)/synth.v \
	    OPEN_ITEMS='$(CORR_SLICE_FLOORPLAN_OPEN)' PIN_TABLE=$(CORR_SLICE_CHECK_PINS) $(call pnr,scripts/check_floorplan.tcl)

corr_slice-ci: corr_slice-place corr_slice-lec corr_slice-early corr_slice-check-floorplan
