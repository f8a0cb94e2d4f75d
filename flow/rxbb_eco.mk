RXBB_ECO_BUILD := build/rxbb_eco
RXBB_ECO_SOURCE := $(RXBB_ECO_BUILD)/source

# A file that is written only when its text changes, for a list or setting that a target follows.
# Nothing is written before the build folder exists, so that it can still be made a link.
rxbb_eco_record = $(if $(wildcard build/.),$(shell mkdir -p $(RXBB_ECO_BUILD) && echo '$(2)' | cmp -s - $(1) \
    || echo '$(2)' > $(1)))

# The change, as patches on rtl/, tb/ and design.json; the stage runs only when eco/ holds one.
# Taking a patch away rebuilds the copy too.
RXBB_ECO_PATCHES := $(sort $(wildcard eco/1_*.patch))
RXBB_ECO_LIST := $(RXBB_ECO_BUILD)/patches.txt
$(call rxbb_eco_record,$(RXBB_ECO_LIST),$(RXBB_ECO_PATCHES))

# The frozen sources with the ECO's patches applied, and a design file that points at the copy.
# The slice is a placed block at the top, so a patch that changes its sources is refused. The
# copy is made aside and moved in whole, so that a failed step leaves no design file behind.
$(RXBB_ECO_SOURCE)/design.json: $(RXBB_ECO_PATCHES) $(RXBB_ECO_LIST) $(RXBB_RTL) $(RXBB_DESIGN) $(wildcard tb/*.sv)
	@test -n "$(RXBB_ECO_PATCHES)" || { echo "eco/ holds no patch"; exit 1; }
	rm -rf $(@D) $(@D).part
	mkdir -p $(@D).part
	cp -r rtl tb $(RXBB_DESIGN) $(@D).part/
	$(foreach patch,$(RXBB_ECO_PATCHES),patch -s -d $(@D).part -p1 < $(patch) &&) true
	@for file in $(filter rtl/corr_%.v,$(RXBB_RTL)); do \
	    cmp -s $$file $(@D).part/$$file || { echo "the patches change $$file, which is inside the placed slice"; exit 1; }; \
	done
	sed -i -e 's#"rtl/#"$(@D)/rtl/#g' -e 's#"tb/#"$(@D)/tb/#g' $(@D).part/design.json
	mv $(@D).part $(@D)

$(RXBB_ECO_LIST):
	mkdir -p $(@D)
	echo '$(RXBB_ECO_PATCHES)' > $@

RXBB_ECO_RTL = $(filter-out $(RXBB_ECO_SOURCE)/rtl/corr_%.v,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RXBB_ECO_SOURCE)/design.json))

$(RXBB_ECO_BUILD)/synth.v: $(RXBB_ECO_SOURCE)/design.json $(RXBB_SDC) tools/synth.tcl $(RXBB_VIEWS)/corr_slice.lef
	printf '%s\n' $(RXBB_ECO_RTL) > $(@D)/rtl.f
	$(call synthesize,rxbb,$(@D)/rtl.f,$(RXBB_SDC),$@,$(RXBB_LIBS) $(RXBB_LEFS)) \
	    $(call rxbb_log,$(@D)/synth.log)

.PHONY: rxbb-eco-source rxbb-eco-synth

rxbb-eco-source: $(RXBB_ECO_SOURCE)/design.json

rxbb-eco-synth: $(RXBB_ECO_BUILD)/synth.v

# The ECO on the routed top: the cones of the registers whose inputs changed, taken
# from the patched netlist into the start database
RXBB_ECO_START := $(RXBB_BUILD)/final.odb
RXBB_ECO_LIBS := $(RXBB_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach memory,$(RXBB_MEMORIES),$(RXBB_SRAM)/lib/$(memory)_typ_1p20V_25C.lib) $(RXBB_SLICE_VIEWS)/corr_slice_typ.lib

$(RXBB_ECO_BUILD)/edits.tcl: $(RXBB_BUILD)/synth.v $(RXBB_ECO_BUILD)/synth.v $(RXBB_ECO_START) scripts/eco_cones.py \
    scripts/gate_netlist.py
	python3 scripts/eco_cones.py --old $(RXBB_BUILD)/synth.v --new $(RXBB_ECO_BUILD)/synth.v \
	    --layout $(RXBB_BUILD)/final.v $(addprefix --lib ,$(RXBB_ECO_LIBS)) \
	    --tcl $@.part --report $(RXBB_ECO_BUILD)/edits.rpt $(call rxbb_log,$(RXBB_ECO_BUILD)/edits.log)
	mv $@.part $@

# the fan-out limit of the SDC, which the clock tree's leaves keep too
RXBB_ECO_LAYOUT := $(RXBB_LAYOUT) $(RXBB_CORNERS) ANTENNA_CELL=sg13g2_antennanp ANTENNA_MARGIN=10 MAX_FANOUT=8 HOLD_MARGIN=0.1

# The ECO is made in metal alone unless ECO_FORM=cells, which places new cells and repairs around
# them. Either form takes a new gate from a free spare cell within SPARE_REACH um; the metal form
# looks as far as the spare clusters are apart, and the cell form only when make sets it (make
# rxbb-eco-gds ECO_FORM=cells SPARE_REACH=100).
ECO_FORM ?= metal
ifeq ($(ECO_FORM),metal)
SPARE_REACH ?= 150
else
SPARE_REACH ?= 0
endif
RXBB_ECO_SETTINGS := $(RXBB_ECO_BUILD)/settings.txt
$(call rxbb_eco_record,$(RXBB_ECO_SETTINGS),$(ECO_FORM) $(SPARE_REACH))
$(RXBB_ECO_SETTINGS):
	mkdir -p $(@D)
	echo '$(ECO_FORM) $(SPARE_REACH)' > $@

ifeq ($(ECO_FORM),metal)

# The edit joins pins to existing ties, spares and nets, and moves, adds and removes no cell. The
# route takes out the branches of the pins that nets lose and routes the nets that gain pins in a
# scratch session, on ECO_LAYERS, with every other wire held; the wiring goes back into the DEF.
# Stubs left on the upper layers by a lost pin stay unless ECO_PRUNE_LAYERS names those layers too.
ECO_LAYERS ?= Metal2-Metal3
ECO_PRUNE_LAYERS ?= Metal1,Via1,Metal2,Via2,Metal3
RXBB_TECH_LEF := $(RXBB_PLATFORM)/lef/sg13g2_tech.lef

$(RXBB_ECO_BUILD)/1_edit.odb: $(RXBB_ECO_START) $(RXBB_ECO_BUILD)/edits.tcl $(RXBB_ECO_SETTINGS) \
    flow/rxbb_eco_metal_edit.tcl flow/open_corners.tcl flow/open_design.tcl
	$(RXBB_ECO_LAYOUT) SPARE_PREFIX=spare_ SPARE_REACH=$(SPARE_REACH) ECO_EDITS=$(RXBB_ECO_BUILD)/edits.tcl \
	    ECO_CHANGES=$(basename $@).changes ECO_UNLOADED=$(basename $@).unloaded ECO_MARKS=$(basename $@).marks \
	    STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/rxbb_eco_metal_edit.tcl) $(call rxbb_log,$(basename $@).log)

$(RXBB_ECO_BUILD)/2_trim.def: $(RXBB_ECO_BUILD)/1_edit.odb flow/rxbb_eco_wiring.py
	python3 flow/rxbb_eco_wiring.py trim --def $(RXBB_ECO_BUILD)/1_edit.def --tech-lef $(RXBB_TECH_LEF) \
	    --changes $(RXBB_ECO_BUILD)/1_edit.changes --prune-layers $(ECO_PRUNE_LAYERS) --output $@.part \
	    --nets $(basename $@).nets $(call rxbb_log,$(basename $@).log)
	mv $@.part $@

$(RXBB_ECO_BUILD)/2_scratch.def: $(RXBB_ECO_BUILD)/2_trim.def flow/rxbb_eco_metal_route.tcl
	LEFS='$(RXBB_LEFS)' ECO_NETS=$(RXBB_ECO_BUILD)/2_trim.nets ECO_LAYERS=$(ECO_LAYERS) ROUTE_THREADS=4 \
	    STAGE_IN=$< STAGE_OUT=$(basename $@) $(call pnr,flow/rxbb_eco_metal_route.tcl) \
	    $(call rxbb_log,$(basename $@).log)

$(RXBB_ECO_BUILD)/2_route.odb: $(RXBB_ECO_BUILD)/2_scratch.def flow/rxbb_eco_wiring.py flow/rxbb_eco_read_def.tcl
	python3 flow/rxbb_eco_wiring.py splice --def $(RXBB_ECO_BUILD)/2_trim.def --routed $< \
	    --nets $(RXBB_ECO_BUILD)/2_trim.nets --output $(basename $@).def $(call rxbb_log,$(basename $@).log)
	LEFS='$(RXBB_LEFS)' ECO_MARKS=$(RXBB_ECO_BUILD)/1_edit.marks STAGE_IN=$(basename $@).def STAGE_OUT=$@ \
	    $(call pnr,flow/rxbb_eco_read_def.tcl) \
	    $(call rxbb_log,$(basename $@).read.log)

$(RXBB_ECO_BUILD)/final.odb: $(RXBB_ECO_BUILD)/2_route.odb flow/rxbb_eco_metal_finish.tcl flow/open_corners.tcl \
    flow/open_design.tcl
	$(RXBB_ECO_LAYOUT) STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/rxbb_eco_metal_finish.tcl) $(call rxbb_log,$(basename $@).log)

else

# New flops join the chains on scan_en, past the flow's lockup latches.
RXBB_ECO_EDIT := SCAN_ENABLE=scan_en LOCKUP_CELLS='scan_lockup_*' SPARE_PREFIX=spare_ SPARE_REACH=$(SPARE_REACH) \
    ECO_REMOVED=$(RXBB_ECO_BUILD)/removed.txt

# edit, placement of the new cells and global routing of the nets that they change; the cells
# that it removes go to removed.txt, ready for the sign-off's [frozen] except
$(RXBB_ECO_BUILD)/1_edit.odb: $(RXBB_ECO_START) $(RXBB_ECO_BUILD)/edits.tcl $(RXBB_ECO_SETTINGS) flow/rxbb_eco_edit.tcl \
    flow/open_corners.tcl flow/open_design.tcl
	$(RXBB_ECO_LAYOUT) $(RXBB_ECO_EDIT) ECO_EDITS=$(RXBB_ECO_BUILD)/edits.tcl STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/rxbb_eco_edit.tcl) $(call rxbb_log,$(basename $@).log)

$(RXBB_ECO_BUILD)/2_route.odb: $(RXBB_ECO_BUILD)/1_edit.odb flow/rxbb_eco_route.tcl flow/open_corners.tcl flow/open_design.tcl
	$(RXBB_ECO_LAYOUT) ROUTE_THREADS=4 STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/rxbb_eco_route.tcl) $(call rxbb_log,$(basename $@).log)

$(RXBB_ECO_BUILD)/final.odb: $(RXBB_ECO_BUILD)/2_route.odb flow/rxbb_finish.tcl flow/open_corners.tcl flow/open_design.tcl
	$(RXBB_ECO_LAYOUT) FILL_CELLS='$(RXBB_FILL_CELLS)' STAGE_IN=$< STAGE_OUT=$(basename $@) \
	    $(call pnr,flow/rxbb_finish.tcl) $(call rxbb_log,$(basename $@).log)

endif

$(RXBB_ECO_BUILD)/final.gds: $(RXBB_ECO_BUILD)/final.odb $(RXBB_GDS) $(RXBB_SLICE_VIEWS)/corr_slice.lef flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(RXBB_ECO_BUILD)/final.def --lef $(RXBB_FINAL_LEFS) \
	    --gds $(RXBB_GDS) --map $(RXBB_PLATFORM)/sg13g2.map --allow-empty '$(RXBB_GDS_EMPTY)' \
	    --output $@ $(call rxbb_log,$(basename $@).gds.log)

.PHONY: rxbb-eco-edit rxbb-eco-route rxbb-eco-final rxbb-eco-gds

rxbb-eco-edit: $(RXBB_ECO_BUILD)/1_edit.odb

rxbb-eco-route: $(RXBB_ECO_BUILD)/2_route.odb

rxbb-eco-final: $(RXBB_ECO_BUILD)/final.odb

rxbb-eco-gds: $(RXBB_ECO_BUILD)/final.gds

# hand-off views from the ECO's database
.PHONY: rxbb-eco-handoff rxbb-eco-four-state rxbb-eco-latency

rxbb-eco-handoff: $(RXBB_ECO_BUILD)/final.gds
	$(MAKE) rxbb-handoff RXBB_HANDOFF_FROM=$(RXBB_ECO_BUILD)

# the project's simulations of the patched sources, each in a folder of its own
RXBB_ECO_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(RXBB_ECO_SOURCE)/design.json)

rxbb-eco-four-state: $(RXBB_ECO_SOURCE)/design.json
	$(MAKE) four-state CHECKS_RTL='$(RXBB_ECO_FILES)' CHECKS_BUILD=$(RXBB_ECO_BUILD)/checks

rxbb-eco-latency: $(RXBB_ECO_SOURCE)/design.json
	$(MAKE) latency LATENCY_RTL='$(RXBB_ECO_FILES)' LATENCY_BUILD=$(RXBB_ECO_BUILD)/latency

# the masks that the ECO changes, layer by layer against the start's GDS; a layer named in ECO_FROZEN_MASKS
# that differs fails it
ECO_FROZEN_MASKS ?= Metal1,Via1,Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2
.PHONY: rxbb-eco-masks

rxbb-eco-masks: $(RXBB_BUILD)/final.gds $(RXBB_ECO_BUILD)/final.gds flow/rxbb_eco_masks.py
	$(PYTHON_EXE) flow/rxbb_eco_masks.py --before $(RXBB_BUILD)/final.gds --after $(RXBB_ECO_BUILD)/final.gds \
	    --map $(RXBB_PLATFORM)/sg13g2.map --frozen $(ECO_FROZEN_MASKS) > $(RXBB_ECO_BUILD)/masks.log 2>&1 \
	    || { cat $(RXBB_ECO_BUILD)/masks.log; exit 1; }
	cat $(RXBB_ECO_BUILD)/masks.log

