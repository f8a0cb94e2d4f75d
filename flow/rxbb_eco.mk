# The metal-only changes of releases 2.1 and 2.2 on release 2.0's routed top, with their mask lists, close
# views and the failing cases of the switching simulation on those layouts. The Makefile no longer includes
# this file: release 2.3 lays the top out again from sources that hold both changes, so these stages run
# only at commit f7bb7b5, where rtl/ is release 2.0's and the patches in eco/ apply to it.

# A file that is written only when its text changes, for a list or setting that a target follows.
# Nothing is written before the build folder exists, so that it can still be made a link.
rxbb_eco_record = $(if $(wildcard build/.),$(shell mkdir -p $(dir $(1)) && echo '$(2)' | cmp -s - $(1) \
    || echo '$(2)' > $(1)))

RXBB_ECO_LIBS := $(RXBB_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach memory,$(RXBB_MEMORIES),$(RXBB_SRAM)/lib/$(memory)_typ_1p20V_25C.lib) $(RXBB_SLICE_VIEWS)/corr_slice_typ.lib
RXBB_TECH_LEF := $(RXBB_PLATFORM)/lef/sg13g2_tech.lef

# the fan-out limit of the SDC, which the clock tree's leaves keep too
RXBB_ECO_LAYOUT := $(RXBB_LAYOUT) $(RXBB_CORNERS) ANTENNA_CELL=sg13g2_antennanp ANTENNA_MARGIN=10 MAX_FANOUT=8 HOLD_MARGIN=0.1

# The ECO is made in metal alone unless ECO_FORM=cells, which places new cells and repairs around
# them and serves the first stage only. Either form takes a new gate from a free spare cell within
# SPARE_REACH um; the metal form looks as far as the spare clusters are apart, and the cell form
# only when make sets it (make rxbb-eco-gds ECO_FORM=cells SPARE_REACH=100).
ECO_FORM ?= metal
ifeq ($(ECO_FORM),metal)
SPARE_REACH ?= 150
else
SPARE_REACH ?= 0
endif

# The metal form routes the nets that gain pins on ECO_LAYERS, with every other wire held. A net
# with wiring outside ECO_PRUNE_LAYERS keeps it and is only extended to its new pins. Stubs left on
# the upper layers by a lost pin stay unless ECO_PRUNE_LAYERS names those layers too.
ECO_LAYERS ?= Metal2-Metal3
ECO_PRUNE_LAYERS ?= Metal1,Via1,Metal2,Via2,Metal3

# the folders that the patches may change; a change of this list copies them again
RXBB_ECO_COPIED := rtl tb constraints

# One ECO stage: its name (and build folder), the prefix of its make targets, the build folder of
# its start, its patches in the order they apply, its form, and a hand-written edit list that
# stands in for the cones of the patched netlist. Each stage starts from the routed database of
# the one before and applies every patch up to its own to a fresh copy of the frozen sources.
define rxbb_eco_stage
$(1)_build := build/$(1)
$(1)_source := build/$(1)/source
$(1)_patches := $$(sort $$(wildcard $(4)))
$$(call rxbb_eco_record,build/$(1)/patches.txt,$$(RXBB_ECO_COPIED): $$($(1)_patches))
$$(call rxbb_eco_record,build/$(1)/settings.txt,$(5) $$(SPARE_REACH))

# The frozen sources, constraints included, with the stage's patches applied, and a design file that
# points at the copy. The slice is a placed block at the top, so a patch that changes its sources is
# refused. The copy is made aside and moved in whole, so that a failed step leaves no design file
# behind. Taking a patch away rebuilds the copy too.
build/$(1)/source/design.json: $$($(1)_patches) build/$(1)/patches.txt $$(RXBB_RTL) $$(RXBB_DESIGN) $$(wildcard tb/*.sv) \
    $$(wildcard constraints/rxbb*.sdc)
	@test -n "$$($(1)_patches)" || { echo "eco/ holds no patch for $(1)"; exit 1; }
	rm -rf $$(@D) $$(@D).part
	mkdir -p $$(@D).part
	cp -r $$(RXBB_ECO_COPIED) $$(RXBB_DESIGN) $$(@D).part/
	$$(foreach patch,$$($(1)_patches),patch -s -d $$(@D).part -p1 < $$(patch) &&) true
	@for file in $$(filter rtl/corr_%.v,$$(RXBB_RTL)); do \
	    cmp -s $$$$file $$(@D).part/$$$$file || { echo "the patches change $$$$file, which is inside the placed slice"; exit 1; }; \
	done
	sed -i -e 's#"rtl/#"$$(@D)/rtl/#g' -e 's#"tb/#"$$(@D)/tb/#g' -e 's#"constraints/#"$$(@D)/constraints/#g' $$(@D).part/design.json
	mv $$(@D).part $$(@D)

build/$(1)/patches.txt:
	mkdir -p $$(@D)
	echo '$$(RXBB_ECO_COPIED): $$($(1)_patches)' > $$@

build/$(1)/settings.txt:
	mkdir -p $$(@D)
	echo '$(5) $$(SPARE_REACH)' > $$@

$(1)_files = $$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    build/$(1)/source/design.json)
$(1)_rtl = $$(filter-out build/$(1)/source/rtl/corr_%.v,$$($(1)_files))

build/$(1)/synth.v: build/$(1)/source/design.json tools/synth.tcl $$(RXBB_VIEWS)/corr_slice.lef
	printf '%s\n' $$($(1)_rtl) > $$(@D)/rtl.f
	$$(call synthesize,rxbb,$$(@D)/rtl.f,build/$(1)/source/$$(RXBB_SDC),$$@,$$(RXBB_LIBS) $$(RXBB_LEFS)) \
	    $$(call rxbb_log,$$(@D)/synth.log)

.PHONY: $(2)-source $(2)-synth

$(2)-source: build/$(1)/source/design.json

$(2)-synth: build/$(1)/synth.v

# The edit list: the cones of the registers whose inputs changed, taken from the patched netlist,
# or the stage's own list, checked the same way
build/$(1)/edits.tcl: $(3)/synth.v build/$(1)/synth.v $(3)/final.odb $(6) scripts/eco_cones.py scripts/gate_netlist.py
	python3 scripts/eco_cones.py --old $(3)/synth.v --new build/$(1)/synth.v --layout $(3)/final.v \
	    $$(addprefix --lib ,$$(RXBB_ECO_LIBS)) $(if $(6),--edits $(6)) --tcl $$@.part --report build/$(1)/edits.rpt \
	    $$(call rxbb_log,build/$(1)/edits.log)
	mv $$@.part $$@

# the stage's copy of the constraints times its layout
$(1)_layout = $$(RXBB_ECO_LAYOUT) SDC=build/$(1)/source/$$(RXBB_SDC)

ifeq ($(5),metal)

# The edit joins pins to existing ties, spares and nets, and moves, adds and removes no cell. The
# route takes out the branches of the pins that nets lose and routes the nets that gain pins in a
# scratch session, with every other wire held; the wiring goes back into the DEF.
build/$(1)/1_edit.odb: $(3)/final.odb build/$(1)/edits.tcl build/$(1)/settings.txt \
    flow/rxbb_eco_metal_edit.tcl flow/open_corners.tcl flow/open_design.tcl
	$$($(1)_layout) SPARE_PREFIX=spare_ SPARE_REACH=$$(SPARE_REACH) ECO_EDITS=build/$(1)/edits.tcl \
	    ECO_CHANGES=$$(basename $$@).changes ECO_UNLOADED=$$(basename $$@).unloaded ECO_MARKS=$$(basename $$@).marks \
	    STAGE_IN=$$< STAGE_OUT=$$(basename $$@) \
	    $$(call pnr,flow/rxbb_eco_metal_edit.tcl) $$(call rxbb_log,$$(basename $$@).log)

build/$(1)/2_trim.def: build/$(1)/1_edit.odb flow/rxbb_eco_wiring.py
	python3 flow/rxbb_eco_wiring.py trim --def build/$(1)/1_edit.def --tech-lef $$(RXBB_TECH_LEF) \
	    --changes build/$(1)/1_edit.changes --prune-layers $$(ECO_PRUNE_LAYERS) --output $$@.part \
	    --nets $$(basename $$@).nets --extend $$(basename $$@).extend $$(call rxbb_log,$$(basename $$@).log)
	mv $$@.part $$@

build/$(1)/2_scratch.def: build/$(1)/2_trim.def flow/rxbb_eco_metal_route.tcl
	LEFS='$$(RXBB_LEFS)' ECO_NETS=build/$(1)/2_trim.nets ECO_EXTEND=build/$(1)/2_trim.extend ECO_LAYERS=$$(ECO_LAYERS) \
	    ANTENNA_CELL=sg13g2_antennanp ROUTE_THREADS=4 STAGE_IN=$$< STAGE_OUT=$$(basename $$@) $$(call pnr,flow/rxbb_eco_metal_route.tcl) \
	    $$(call rxbb_log,$$(basename $$@).log)

build/$(1)/2_route.odb: build/$(1)/2_scratch.def flow/rxbb_eco_wiring.py flow/rxbb_eco_read_def.tcl
	python3 flow/rxbb_eco_wiring.py splice --def build/$(1)/2_trim.def --routed $$< \
	    --nets build/$(1)/2_trim.nets --extend build/$(1)/2_trim.extend --output $$(basename $$@).def \
	    $$(call rxbb_log,$$(basename $$@).log)
	LEFS='$$(RXBB_LEFS)' ECO_MARKS=build/$(1)/1_edit.marks STAGE_IN=$$(basename $$@).def STAGE_OUT=$$@ \
	    $$(call pnr,flow/rxbb_eco_read_def.tcl) \
	    $$(call rxbb_log,$$(basename $$@).read.log)

build/$(1)/final.odb: build/$(1)/2_route.odb flow/rxbb_eco_metal_finish.tcl flow/open_corners.tcl \
    flow/open_design.tcl
	$$($(1)_layout) STAGE_IN=$$< STAGE_OUT=$$(basename $$@) \
	    $$(call pnr,flow/rxbb_eco_metal_finish.tcl) $$(call rxbb_log,$$(basename $$@).log)

else

# New flops join the chains on scan_en, past the flow's lockup latches.
$(1)_edit := SCAN_ENABLE=scan_en LOCKUP_CELLS='scan_lockup_*' SPARE_PREFIX=spare_ SPARE_REACH=$$(SPARE_REACH) \
    ECO_REMOVED=build/$(1)/removed.txt

# edit, placement of the new cells and global routing of the nets that they change; the cells
# that it removes go to removed.txt, ready for the sign-off's [frozen] except
build/$(1)/1_edit.odb: $(3)/final.odb build/$(1)/edits.tcl build/$(1)/settings.txt flow/rxbb_eco_edit.tcl \
    flow/open_corners.tcl flow/open_design.tcl
	$$($(1)_layout) $$($(1)_edit) ECO_EDITS=build/$(1)/edits.tcl STAGE_IN=$$< STAGE_OUT=$$(basename $$@) \
	    $$(call pnr,flow/rxbb_eco_edit.tcl) $$(call rxbb_log,$$(basename $$@).log)

build/$(1)/2_route.odb: build/$(1)/1_edit.odb flow/rxbb_eco_route.tcl flow/open_corners.tcl flow/open_design.tcl
	$$($(1)_layout) ROUTE_THREADS=4 STAGE_IN=$$< STAGE_OUT=$$(basename $$@) \
	    $$(call pnr,flow/rxbb_eco_route.tcl) $$(call rxbb_log,$$(basename $$@).log)

build/$(1)/final.odb: build/$(1)/2_route.odb flow/rxbb_finish.tcl flow/open_corners.tcl flow/open_design.tcl
	$$($(1)_layout) FILL_CELLS='$$(RXBB_FILL_CELLS)' STAGE_IN=$$< STAGE_OUT=$$(basename $$@) \
	    $$(call pnr,flow/rxbb_finish.tcl) $$(call rxbb_log,$$(basename $$@).log)

endif

build/$(1)/final.gds: build/$(1)/final.odb $$(RXBB_GDS) $$(RXBB_SLICE_VIEWS)/corr_slice.lef flow/merge_gds.py
	$$(PYTHON_EXE) flow/merge_gds.py --def build/$(1)/final.def --lef $$(RXBB_FINAL_LEFS) \
	    --gds $$(RXBB_GDS) --map $$(RXBB_PLATFORM)/sg13g2.map --allow-empty '$$(RXBB_GDS_EMPTY)' \
	    --output $$@ $$(call rxbb_log,$$(basename $$@).gds.log)

.PHONY: $(2)-edit $(2)-route $(2)-final $(2)-gds $(2)-handoff $(2)-four-state $(2)-latency $(2)-masks

$(2)-edit: build/$(1)/1_edit.odb

$(2)-route: build/$(1)/2_route.odb

$(2)-final: build/$(1)/final.odb

$(2)-gds: build/$(1)/final.gds

# hand-off views from the stage's database, with its copy of the constraints
$(2)-handoff: build/$(1)/final.gds
	$$(MAKE) rxbb-handoff RXBB_HANDOFF_FROM=build/$(1) RXBB_HANDOFF_CONSTRAINTS=build/$(1)/source/constraints

# the project's simulations of the patched sources, each in a folder of its own
$(2)-four-state: build/$(1)/source/design.json
	$$(MAKE) four-state CHECKS_RTL='$$($(1)_files)' CHECKS_BUILD=build/$(1)/checks

$(2)-latency: build/$(1)/source/design.json
	$$(MAKE) latency LATENCY_RTL='$$($(1)_files)' LATENCY_BUILD=build/$(1)/latency

# The masks that the stage changes, layer by layer against its start's GDS or the one in ECO_MASKS_FROM;
# a layer named in ECO_FROZEN_MASKS that differs fails it.
$(2)-masks: $$(or $$(ECO_MASKS_FROM),$(3))/final.gds build/$(1)/final.gds flow/rxbb_eco_masks.py
	$$(PYTHON_EXE) flow/rxbb_eco_masks.py --before $$(or $$(ECO_MASKS_FROM),$(3))/final.gds --after build/$(1)/final.gds \
	    --map $$(RXBB_PLATFORM)/sg13g2.map --frozen $$(or $$(ECO_FROZEN_MASKS),$$(ECO_FROZEN_MASKS_$(1))) \
	    > build/$(1)/masks.log 2>&1 \
	    || { cat build/$(1)/masks.log; exit 1; }
	cat build/$(1)/masks.log
endef

# masks that each stage must leave as its start has them, unless ECO_FROZEN_MASKS names others
ECO_FROZEN_MASKS_rxbb_eco := Metal1,Via1,Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2
ECO_FROZEN_MASKS_rxbb_eco2 := Metal1,Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2

# Release 2.1 on release 2.0's top, and release 2.2 on release 2.1's. The second stage's edits are
# written by hand and checked against its netlist: the cones of a netlist synthesized with only the
# spare cells' families take twelve gates and three a21oi, where the spares in reach hold two.
$(eval $(call rxbb_eco_stage,rxbb_eco,rxbb-eco,$(RXBB_BUILD),eco/1_*.patch,$(ECO_FORM),))
$(eval $(call rxbb_eco_stage,rxbb_eco2,rxbb-eco2,build/rxbb_eco,eco/1_*.patch eco/2_*.patch,metal,eco/2_rate_mux_majority.tcl))

# the first stage's folders and files under the names that other make files use
RXBB_ECO_BUILD := $(rxbb_eco_build)
RXBB_ECO_SOURCE := $(rxbb_eco_source)
RXBB_ECO_FILES = $(rxbb_eco_files)

# the last stage's sources, which the rate mux's own benches run on
RXBB_LAST_SOURCE := $(rxbb_eco2_source)
RXBB_LAST_FILES = $(rxbb_eco2_files)

# hand-off views from the last stage that eco/ holds a patch for
RXBB_LAST_HANDOFF := $(if $(wildcard eco/2_*.patch),rxbb-eco2-handoff,$(if $(wildcard eco/1_*.patch),rxbb-eco-handoff,rxbb-handoff))

# Both stages' masks, each against its own start and then release 2.2 against release 2.0, where a mask that
# either change left frozen must still be release 2.0's
ECO_FROZEN_MASKS_BOTH = $(subst $(space),$(comma),$(filter $(subst $(comma),$(space),$(ECO_FROZEN_MASKS_rxbb_eco)),\
    $(subst $(comma),$(space),$(ECO_FROZEN_MASKS_rxbb_eco2))))
comma := ,
space := $(subst ,, )

.PHONY: rxbb-eco-masks-all

rxbb-eco-masks-all:
	$(MAKE) rxbb-eco-masks
	cp build/rxbb_eco/masks.log build/rxbb_eco/masks_from_2_0.log
	$(MAKE) rxbb-eco2-masks
	cp build/rxbb_eco2/masks.log build/rxbb_eco2/masks_from_2_1.log
	$(MAKE) rxbb-eco2-masks ECO_MASKS_FROM=$(RXBB_BUILD) ECO_FROZEN_MASKS=$(ECO_FROZEN_MASKS_BOTH)
	cp build/rxbb_eco2/masks.log build/rxbb_eco2/masks_from_2_0.log

# The failing cases of the switching simulation on the layouts of releases 2.0 and 2.1, which need those
# layouts' databases
.PHONY: rate-mux-reset-case rate-mux-r21-case

# release 2.0's failing case: the switching simulation must fail, and its reset sweep must show timing-check
# violations at the narrow-rate gate's latch in every run of corner and delay value
rate-mux-reset-case:
	mkdir -p $(SWITCH_BUILD)
	! $(MAKE) --no-print-directory rate-mux-switch > $(SWITCH_BUILD)/reset_case.log 2>&1
	grep -x 'reset sweep violations at $(SWITCH_SWEPT_LATCH) in $(words $(SWITCH_RUNS)) of $(words $(SWITCH_RUNS)) runs' \
	    $(SWITCH_BUILD)/reset_case.log
	grep -x 'RESET SWEEP FAIL' $(SWITCH_BUILD)/reset_case.log

# release 2.1's failing case (R21-3): the narrow-rate start case alone on the first ECO stage's database must fail
# in every run of corner and delay value
SWITCH_START_DB ?= build/rxbb_eco/final.odb

rate-mux-r21-case:
	mkdir -p $(SWITCH_BUILD)
	$(MAKE) --no-print-directory rate-mux-start SWITCH_DB=$(SWITCH_START_DB) SWITCH_BUILD=$(SWITCH_BUILD)/r21_case \
	    > $(SWITCH_BUILD)/r21_case.log 2>&1; echo "exit status: $$?" >> $(SWITCH_BUILD)/r21_case.log
	sed -n '/^narrow start case, times/,/^NARROW START CASE/p' $(SWITCH_BUILD)/r21_case.log
	grep -x 'exit status: [1-9][0-9]*' $(SWITCH_BUILD)/r21_case.log
	grep -x 'narrow start case failures in $(words $(SWITCH_RUNS)) of $(words $(SWITCH_RUNS)) runs' \
	    $(SWITCH_BUILD)/r21_case.log
	grep -x 'NARROW START CASE FAIL' $(SWITCH_BUILD)/r21_case.log

# close views of each stage's changes
.PHONY: rxbb-eco-picture rxbb-eco2-picture

# A close view of an ECO stage's changed cells and wires, from its start's and its own GDS as they stand:
# release 2.1 against 2.0, and release 2.2 against 2.1
define eco_picture
	@for input in $(1)/final.gds $(2)/final.gds $(2)/final.def $(2)/1_edit.changes; do \
	    test -f $$input || { echo "$(3) is missing $$input"; exit 1; }; \
	done
	mkdir -p $(RECORDS_BUILD)
	$(PYTHON_EXE) flow/rxbb_eco_picture.py --before $(1)/final.gds --after $(2)/final.gds \
	    --def $(2)/final.def --changes $(2)/1_edit.changes --output $(3) \
	    > $(RECORDS_BUILD)/$(notdir $(2))_picture.log 2>&1 || { tail -n 30 $(RECORDS_BUILD)/$(notdir $(2))_picture.log; exit 1; }
	cat $(RECORDS_BUILD)/$(notdir $(2))_picture.log
endef

rxbb-eco-picture: flow/rxbb_eco_picture.py
	$(call eco_picture,$(RXBB_BUILD),build/rxbb_eco,doc/rxbb_eco_close.png)

rxbb-eco2-picture: flow/rxbb_eco_picture.py
	$(call eco_picture,build/rxbb_eco,build/rxbb_eco2,doc/rxbb_eco2_close.png)
