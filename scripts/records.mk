RECORDS_BUILD ?= build/records

# Power by unit, a column for each build, as LABEL:COMMIT in order. Each column reads the runs kept
# under $(POWER_RUNS)/LABEL by power-keep, and the flat clock check's log where one was kept.
POWER_RUNS ?= $(RECORDS_BUILD)/runs
POWER_COLUMNS ?= 1.1:ff485f0 rows:7e02603 reads:5b75afb bounds:d284b70 1.2:8bfd30a 1.3:ed356e0
POWER_TABLE := runs/power_by_unit.rst

power_label = $(firstword $(subst :, ,$(1)))
power_commit = $(word 2,$(subst :, ,$(1)))
power_column = --column $(call power_label,$(1)) $(call power_commit,$(1)) \
    $(POWER_RUNS)/$(call power_label,$(1))/corr_slice $(POWER_RUNS)/$(call power_label,$(1))/rxbb \
    $(wildcard $(POWER_RUNS)/$(call power_label,$(1))/clock-insertion.log)

# The sign-off command empties its folders at every run, so the parts that the table reads are
# copied away under a label: make power-keep POWER_LABEL=NAME [POWER_FROM=another build folder]
POWER_FROM ?= build
POWER_LEVELS := corr_slice rxbb

.PHONY: power-table power-keep rxbb-layout-picture

power-table: scripts/power_table.py
	python3 scripts/power_table.py $(foreach column,$(POWER_COLUMNS),$(call power_column,$(column))) \
	    --output $(POWER_TABLE)

power-keep:
	@test -n "$(POWER_LABEL)" || { echo "power-keep: give POWER_LABEL"; exit 2; }
	for level in $(POWER_LEVELS); do \
	    from=$(POWER_FROM)/signoff/$$level; \
	    to=$(POWER_RUNS)/$(POWER_LABEL)/$$level; \
	    rm -rf $$to && mkdir -p $$to/power $$to/layout || exit 1; \
	    cp $$from/report.json $$to/ || exit 1; \
	    cp $$from/power/instances.tsv $$from/power/power.tcl $$from/power/*.lib $$to/power/ || exit 1; \
	    cp $$from/layout/final.v $$to/layout/ || exit 1; \
	done
	if [ -f $(POWER_FROM)/signoff_run/clock-insertion.log ]; then \
	    cp $(POWER_FROM)/signoff_run/clock-insertion.log $(POWER_RUNS)/$(POWER_LABEL)/; \
	else \
	    rm -f $(POWER_RUNS)/$(POWER_LABEL)/clock-insertion.log; \
	    echo "power-keep: no clock-insertion log in $(POWER_FROM)/signoff_run"; \
	fi

# the routed top as it stands, never rebuilt from here, with the spare clusters of both levels
# framed where their DEFs are given
LAYOUT_PICTURE_GDS ?= $(RXBB_BUILD)/final.gds
LAYOUT_PICTURE_DEF ?= $(RXBB_BUILD)/final.def
LAYOUT_PICTURE_SLICE_DEF ?= $(CORR_SLICE_BUILD)/final.def
LAYOUT_PICTURE ?= doc/rxbb_layout_routed.png
LAYOUT_PICTURE_WIDTH ?= 1800

rxbb-layout-picture: flow/rxbb_layout_picture.py
	@test -f $(LAYOUT_PICTURE_GDS) || { echo "rxbb-layout-picture: $(LAYOUT_PICTURE_GDS) is missing"; exit 1; }
	mkdir -p $(RECORDS_BUILD)
	$(PYTHON_EXE) flow/rxbb_layout_picture.py --gds $(LAYOUT_PICTURE_GDS) --width $(LAYOUT_PICTURE_WIDTH) \
	    $(addprefix --def ,$(LAYOUT_PICTURE_DEF)) $(addprefix --slice-def ,$(LAYOUT_PICTURE_SLICE_DEF)) \
	    --output $(LAYOUT_PICTURE) > $(RECORDS_BUILD)/layout_picture.log 2>&1 \
	    || { tail -n 30 $(RECORDS_BUILD)/layout_picture.log; exit 1; }
	cat $(RECORDS_BUILD)/layout_picture.log

# the placed slice with its cells coloured by function, and the congestion of its global route
SLICE_PICTURE_DEF ?= $(CORR_SLICE_BUILD)/5_detail_place.def
SLICE_CONGESTION_DEF ?= $(CORR_SLICE_BUILD)/6_cts.def
SLICE_PICTURE ?= doc/corr_slice_layout.png

.PHONY: corr_slice-layout-picture corr_slice-congestion rxbb-unit-picture

$(RECORDS_BUILD)/corr_slice_congestion.csv: $(SLICE_CONGESTION_DEF) flow/corr_slice_congestion.tcl
	mkdir -p $(@D)
	LEFS='$(CORR_SLICE_LEFS)' DEF_IN=$< CONGESTION_CSV=$@ METAL1_ADJUSTMENT=0.9 METAL2_ADJUSTMENT=0.65 \
	    METAL3_ADJUSTMENT=0.5 UPPER_ADJUSTMENT=0.15 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui flow/corr_slice_congestion.tcl > $(@D)/corr_slice_congestion.log 2>&1 \
	    || { tail -n 30 $(@D)/corr_slice_congestion.log; exit 1; }
	test -s $@

corr_slice-congestion: $(RECORDS_BUILD)/corr_slice_congestion.csv

corr_slice-layout-picture: flow/corr_slice_picture.py flow/layout_cells.py $(RECORDS_BUILD)/corr_slice_congestion.csv
	@test -f $(SLICE_PICTURE_DEF) || { echo "corr_slice-layout-picture: $(SLICE_PICTURE_DEF) is missing"; exit 1; }
	$(PYTHON_EXE) flow/corr_slice_picture.py --def $(SLICE_PICTURE_DEF) $(addprefix --lef ,$(CORR_SLICE_LEFS)) \
	    --width 1600 --output $(SLICE_PICTURE) --table $(RECORDS_BUILD)/$(notdir $(basename $(SLICE_PICTURE))).tsv \
	    --congestion $(RECORDS_BUILD)/corr_slice_congestion.csv --congestion-output $(RECORDS_BUILD)/corr_slice_congestion.png \
	    > $(RECORDS_BUILD)/corr_slice_picture.log 2>&1 || { tail -n 30 $(RECORDS_BUILD)/corr_slice_picture.log; exit 1; }
	cat $(RECORDS_BUILD)/corr_slice_picture.log

# the routed top with its cells coloured by unit, and a timing path drawn over it from a file of
# instance names, one a line
UNIT_PICTURE_DEF ?= $(RXBB_BUILD)/final.def
UNIT_PICTURE_PATH ?=
UNIT_PICTURE ?= $(RECORDS_BUILD)/rxbb_units.png
UNIT_PICTURE_RECORD = $(RECORDS_BUILD)/$(notdir $(basename $(UNIT_PICTURE)))

rxbb-unit-picture: flow/rxbb_unit_picture.py flow/layout_cells.py
	@test -f $(UNIT_PICTURE_DEF) || { echo "rxbb-unit-picture: $(UNIT_PICTURE_DEF) is missing"; exit 1; }
	mkdir -p $(RECORDS_BUILD)
	$(PYTHON_EXE) flow/rxbb_unit_picture.py --def $(UNIT_PICTURE_DEF) $(addprefix --lef ,$(RXBB_FINAL_LEFS)) \
	    --width 1800 --output $(UNIT_PICTURE) --table $(UNIT_PICTURE_RECORD).tsv \
	    $(addprefix --path ,$(UNIT_PICTURE_PATH)) > $(UNIT_PICTURE_RECORD).log 2>&1 \
	    || { tail -n 30 $(UNIT_PICTURE_RECORD).log; exit 1; }
	cat $(UNIT_PICTURE_RECORD).log
