RECORDS_BUILD ?= build/records

# Power by unit, a column for each build, as LABEL:COMMIT in order. Each column reads the runs kept
# under $(POWER_RUNS)/LABEL by power-keep, and the flat clock check's log where one was kept.
POWER_RUNS ?= $(RECORDS_BUILD)/runs
POWER_COLUMNS ?= 1.1:ff485f0 rows:7e02603 reads:5b75afb bounds:d284b70 1.2:8bfd30a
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

# the routed top as it stands, never rebuilt from here
LAYOUT_PICTURE_GDS ?= $(RXBB_BUILD)/final.gds

rxbb-layout-picture: flow/rxbb_layout_picture.py
	@test -f $(LAYOUT_PICTURE_GDS) || { echo "rxbb-layout-picture: $(LAYOUT_PICTURE_GDS) is missing"; exit 1; }
	mkdir -p $(RECORDS_BUILD)
	$(PYTHON_EXE) flow/rxbb_layout_picture.py --gds $(LAYOUT_PICTURE_GDS) --width 1800 \
	    --output doc/rxbb_layout_routed.png > $(RECORDS_BUILD)/layout_picture.log 2>&1 \
	    || { tail -n 30 $(RECORDS_BUILD)/layout_picture.log; exit 1; }
	cat $(RECORDS_BUILD)/layout_picture.log
