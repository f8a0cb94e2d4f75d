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

# the pins that release 1.3 handed over, which the chip is built for
RXBB_PIN_TABLE := flow/rxbb_pins.csv

# settings of the layout, by stage
RXBB_FLOORPLAN := CORE_MARGIN=20 CHANNEL=40 MACRO_HALO=10 MACRO_SPACING=20 ADC_CORNER=450 TAP_GAP=40 \
    BAND_HEIGHT=400.68 PIN_TABLE=$(RXBB_PIN_TABLE) ROUTING_LAYERS=$(RXBB_ROUTING_LAYERS) \
    CORNER_CELLS='u_rate_mux.* u_smp_scan_mux.* u_smp_rst_sync.* u_rate_rst_sync.*' \
    CAPTURE_CELLS='u_core.u_frontend.captured*_P_' CAPTURE_WIDTH=300 CAPTURE_HEIGHT=60
RXBB_SCAN := NONSCAN='u_rate_mux.* u_*_rst_sync.*'

# the Metal5 straps run midway between two rails, ten rows apart, where the rails' vias up to
# TopMetal1 pass them by
RXBB_GRID := METAL5_WIDTH=2.0 METAL5_PITCH=37.8 METAL5_OFFSET=1.89 \
    TOPMETAL1_WIDTH=2.2 TOPMETAL1_PITCH=75.6 TOPMETAL1_OFFSET=13.6 \
    TOPMETAL2_WIDTH=4.0 TOPMETAL2_PITCH=75.6 TOPMETAL2_OFFSET=30.0
# At a density of 0.35, the band's own utilization, the placer spread every unit along the band,
# and one-cycle paths of the sequencer and the peak detector ran out and back over 1.2 mm of it
RXBB_PLACE := PLACE_DENSITY=0.45 SCAN_COLUMN=40

# spare cells of the slice's mix; the grid's rows are a third of the band, so that its clusters
# stand in two rows above the south macros
RXBB_SPARES := $(SPARE_MIX) SPARE_PITCH='148.08 133.56'

# from the clock tree on, the slice is timed by the views of its finished layout, and each stage
# repairs at the slow and the fast corner
RXBB_SLICE_VIEWS := build/corr_slice/views
rxbb_corner_libs = $(RXBB_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
    $(foreach memory,$(RXBB_MEMORIES),$(RXBB_SRAM)/lib/$(memory)_$(2).lib) \
    $(RXBB_SLICE_VIEWS)/corr_slice_$(3).lib
RXBB_LIBS_slow := $(call rxbb_corner_libs,slow_1p08V_125C,slow_1p08V_125C,slow)
RXBB_LIBS_typ := $(call rxbb_corner_libs,typ_1p20V_25C,typ_1p20V_25C,typ)
RXBB_LIBS_fast := $(call rxbb_corner_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast)
RXBB_CORNERS := LIBS= SLOW_LIBS='$(RXBB_LIBS_slow)' FAST_LIBS='$(RXBB_LIBS_fast)' \
    RCX_RULES=$(RXBB_PLATFORM)/IHP_rcx_patterns.rules \
    DONT_USE='sg13g2_sighold sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_* sg13g2_sdfrbp_* sg13g2_sdfbbp_1'

RXBB_CTS := CTS_CLUSTER_SIZE=8 CTS_MAX_SKEW=0.1 SCAN_BRANCH_CELL=sg13g2_dlygate4sd3_1 SCAN_BRANCH_CELLS=2 \
    SETUP_MARGIN=0.1 HOLD_MARGIN=0.1

RXBB_GLOBAL_ROUTE := METAL2_ADJUSTMENT=0.4 METAL3_ADJUSTMENT=0.3 UPPER_ADJUSTMENT=0.1 CAP_MARGIN=12 \
    SETUP_MARGIN=0.1 HOLD_MARGIN=0.1 ANTENNA_CELL=sg13g2_antennanp ANTENNA_MARGIN=10

# the repair after routing reads nominal wires, and sign-off reads the minimum RC at the fast
# corner: a margin of 0.1 ns here left 29 ps of hold in sign-off, and 0.15 ns leaves 77 ps
RXBB_ROUTE := ROUTE_THREADS=4 SETUP_MARGIN=0.05 HOLD_MARGIN=0.15 ANTENNA_CELL=sg13g2_antennanp ANTENNA_MARGIN=10

RXBB_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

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

$(RXBB_BUILD)/1_floorplan.odb: $(RXBB_BUILD)/synth.v flow/rxbb_floorplan.tcl flow/open_design.tcl flow/rxbb.mk \
    flow/pin_table.tcl $(RXBB_PIN_TABLE)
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

$(RXBB_BUILD)/5_detail_place.odb: $(RXBB_BUILD)/4_global_place.odb flow/rxbb_detail_place.tcl flow/spare_cells.tcl \
    flow/open_design.tcl flow/rxbb.mk
	$(RXBB_LAYOUT) $(RXBB_SPARES) STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/rxbb_detail_place.tcl) \
	    $(call rxbb_log,$(basename $@).log)

$(RXBB_BUILD)/6_cts.odb: $(RXBB_BUILD)/5_detail_place.odb $(RXBB_LIBS_slow) $(RXBB_LIBS_fast) flow/rxbb_cts.tcl \
    flow/open_corners.tcl flow/open_design.tcl
	$(RXBB_LAYOUT) $(RXBB_CORNERS) $(RXBB_CTS) STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/rxbb_cts.tcl) $(call rxbb_log,$(basename $@).log)

$(RXBB_BUILD)/7_global_route.odb: $(RXBB_BUILD)/6_cts.odb $(RXBB_SLICE_VIEWS)/corr_slice.lef flow/rxbb_global_route.tcl \
    flow/open_corners.tcl flow/open_design.tcl
	$(RXBB_LAYOUT) $(RXBB_CORNERS) $(RXBB_GLOBAL_ROUTE) SLICE_LEF=$(RXBB_SLICE_VIEWS)/corr_slice.lef \
	    STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/rxbb_global_route.tcl) $(call rxbb_log,$(basename $@).log)

$(RXBB_BUILD)/8_detail_route.odb: $(RXBB_BUILD)/7_global_route.odb flow/rxbb_route.tcl flow/open_corners.tcl flow/open_design.tcl
	$(RXBB_LAYOUT) $(RXBB_CORNERS) $(RXBB_ROUTE) STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/rxbb_route.tcl) $(call rxbb_log,$(basename $@).log)

$(RXBB_BUILD)/final.odb: $(RXBB_BUILD)/8_detail_route.odb flow/rxbb_finish.tcl flow/open_corners.tcl flow/open_design.tcl
	$(RXBB_LAYOUT) $(RXBB_CORNERS) FILL_CELLS='$(RXBB_FILL_CELLS)' STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/rxbb_finish.tcl) $(call rxbb_log,$(basename $@).log)

# The top with the four slices merged, where the memories' GDS hold empty placeholders. The
# slice's GDS comes first, so that the cells and the memory that it holds are taken from it once;
# listed after the kit's, they were copied a second time under new names. LEF paths are given
# whole, since the GDS writer reads them from the DEF's folder.
RXBB_GDS := build/corr_slice/final.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach memory,$(RXBB_MEMORIES),$(RXBB_SRAM)/gds/$(memory).gds)
RXBB_GDS_EMPTY := RM_IHPSG13_(1P|2P)_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
RXBB_FINAL_LEFS := $(abspath $(filter-out %/corr_slice.lef,$(RXBB_LEFS)) $(RXBB_SLICE_VIEWS)/corr_slice.lef)

$(RXBB_BUILD)/final.gds: $(RXBB_BUILD)/final.odb $(RXBB_GDS) $(RXBB_SLICE_VIEWS)/corr_slice.lef flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(RXBB_BUILD)/final.def --lef $(RXBB_FINAL_LEFS) \
	    --gds $(RXBB_GDS) --map $(RXBB_PLATFORM)/sg13g2.map --allow-empty '$(RXBB_GDS_EMPTY)' \
	    --output $@ $(call rxbb_log,$(basename $@).gds.log)

# insertion and skew of the sample tree in each mode at the three corners
RXBB_MODE_CLOCK_full := clk_fs
RXBB_MODE_CLOCK_narrow := clk_fs2
RXBB_MODE_CLOCK_shift := clk_scan
RXBB_CLOCK_MODES := full narrow shift

$(RXBB_BUILD)/clocks.rpt: $(RXBB_BUILD)/final.odb $(RXBB_CLOCK_MODES:%=constraints/rxbb_%.sdc) flow/rxbb_clocks.tcl \
    $(RXBB_SLICE_VIEWS)/corr_slice_slow.lib $(RXBB_SLICE_VIEWS)/corr_slice_typ.lib $(RXBB_SLICE_VIEWS)/corr_slice_fast.lib
	$(foreach mode,$(RXBB_CLOCK_MODES),$(foreach corner,slow typ fast, \
	    CORNER_LIBS='$(RXBB_LIBS_$(corner))' SLICE_LIB=$(RXBB_SLICE_VIEWS)/corr_slice_$(corner).lib CORNER=$(corner) \
	    SDC=constraints/rxbb_$(mode).sdc MODE_CLOCK=$(RXBB_MODE_CLOCK_$(mode)) STAGE_IN=$< SPEF=$(RXBB_BUILD)/final.spef \
	    REPORT=$(RXBB_BUILD)/clocks_$(mode)_$(corner).rpt $(call pnr,flow/rxbb_clocks.tcl) \
	    $(call rxbb_log,$(RXBB_BUILD)/clocks_$(mode)_$(corner).log);))
	cat $(foreach mode,$(RXBB_CLOCK_MODES),$(foreach corner,slow typ fast,$(RXBB_BUILD)/clocks_$(mode)_$(corner).rpt)) > $@

# picture of the top for the documents, from its GDS
doc/rxbb_layout.png: $(RXBB_BUILD)/final.gds flow/rxbb_picture.py
	$(PYTHON_EXE) flow/rxbb_picture.py --gds $< --width 600 --output $@ $(call rxbb_log,$(RXBB_BUILD)/picture.log)

# placed timing of each sign-off mode at the slow corner
$(RXBB_BUILD)/timing_%.rpt: $(RXBB_BUILD)/5_detail_place.odb constraints/rxbb_%.sdc flow/report_timing.tcl
	$(RXBB_LAYOUT) SDC=constraints/rxbb_$*.sdc STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/report_timing.tcl) $(call rxbb_log,$(basename $@).log)

# the floorplan targets, on the placed design or on any other DEF, with the pins against the pin
# table or another one
RXBB_CHECK_DEF ?= $(RXBB_BUILD)/5_detail_place.def

# spare cells that an ECO has taken, which the check holds to no tie: make rxbb-check-channels
# RXBB_CHECK_SPARES_USED="$(cat LIST)"
RXBB_CHECK_SPARES_USED ?=
RXBB_CHECK_PINS ?= $(RXBB_PIN_TABLE)
rxbb_check = CHECK_DEF=$(1) CHECK_LEFS='$(RXBB_LEFS)' CHECK_ROUTING_LAYERS=$(RXBB_ROUTING_LAYERS) \
    CHECK_PIN_TABLE=$(RXBB_CHECK_PINS) $(RXBB_SPARES) SPARES_USED='$(RXBB_CHECK_SPARES_USED)' \
    openroad -exit -no_init scripts/check_channels.tcl

# The pin table is written once, from the build folder of release 1.4, an ECO that kept release
# 1.3's pins, so the normal build only reads it: make pin-tables RELEASE_BUILD=DIR
rxbb-pin-table:
	@test -d "$(RELEASE_BUILD)" || { echo "RELEASE_BUILD must name the build folder of release 1.4"; exit 1; }
	python3 scripts/write_pin_table.py --lef $(RELEASE_BUILD)/rxbb_eco/handoff/rxbb.lef \
	    --def $(RELEASE_BUILD)/rxbb_eco/final.def --release-build $(RELEASE_BUILD) --output $(RXBB_PIN_TABLE)

pin-tables: corr_slice-pin-table rxbb-pin-table

.PHONY: rxbb-pin-table pin-tables

.PHONY: rxbb-views rxbb-synth rxbb-floorplan rxbb-place rxbb-cts rxbb-global-route rxbb-route rxbb-final rxbb-gds \
    rxbb-picture rxbb-clocks rxbb-timing rxbb-early rxbb-check-channels pins-moved-case rxbb-ci

rxbb-views: $(RXBB_VIEWS)/corr_slice_slow.lib $(RXBB_VIEWS)/corr_slice_typ.lib $(RXBB_VIEWS)/corr_slice_fast.lib

rxbb-synth: $(RXBB_BUILD)/synth.v

rxbb-floorplan: $(RXBB_BUILD)/1_floorplan.odb

# the top through detailed placement with the slice's abstract
rxbb-place: $(RXBB_BUILD)/5_detail_place.odb

rxbb-cts: $(RXBB_BUILD)/6_cts.odb

rxbb-global-route: $(RXBB_BUILD)/7_global_route.odb

rxbb-route: $(RXBB_BUILD)/8_detail_route.odb

rxbb-final: $(RXBB_BUILD)/final.odb

rxbb-gds: $(RXBB_BUILD)/final.gds

rxbb-picture: doc/rxbb_layout.png

rxbb-clocks: $(RXBB_BUILD)/clocks.rpt
	cat $<

rxbb-timing: $(RXBB_BUILD)/timing_full.rpt $(RXBB_BUILD)/timing_narrow.rpt $(RXBB_BUILD)/timing_shift.rpt
	grep -H -A1 'worst slack\|tns' $^

# on the placed design, whose chains are stitched: the scan outputs' exceptions match no path in
# the synthesized netlist
rxbb-early: rxbb-views $(RXBB_BUILD)/5_detail_place.odb
	signoff run signoff/rxbb.toml --early $(RXBB_BUILD)/5_detail_place.def -D slice_views=$(RXBB_VIEWS) -j 4

rxbb-check-channels: $(RXBB_BUILD)/5_detail_place.odb scripts/check_channels.tcl scripts/check_spares.tcl
	$(call rxbb_check,$(RXBB_CHECK_DEF))

# both floorplan checks must fail on the tables of tests/cases/pins_moved, each on its moved pin
RXBB_PINS_MOVED := tests/cases/pins_moved

pins-moved-case: $(CORR_SLICE_BUILD)/5_detail_place.odb $(RXBB_BUILD)/5_detail_place.odb
	! $(MAKE) --no-print-directory corr_slice-check-floorplan CORR_SLICE_CHECK_PINS=$(RXBB_PINS_MOVED)/corr_slice_pins.csv \
	    > $(RXBB_BUILD)/pins_moved_slice.log 2>&1
	grep '^FAIL pin_table .*: clk on ' $(RXBB_BUILD)/pins_moved_slice.log
	! $(MAKE) --no-print-directory rxbb-check-channels RXBB_CHECK_PINS=$(RXBB_PINS_MOVED)/rxbb_pins.csv \
	    > $(RXBB_BUILD)/pins_moved_top.log 2>&1
	grep '^MISS  pin_table: .*: adc_data\[0\] on ' $(RXBB_BUILD)/pins_moved_top.log

rxbb-ci: rxbb-early rxbb-check-channels
