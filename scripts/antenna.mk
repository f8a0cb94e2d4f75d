ANTENNA_BUILD ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 10800
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK := $(ANTENNA_BUILD)/antenna_strict.drc
ANTENNA_SCRIPTS := scripts/antenna_strict.py scripts/antenna_report.py scripts/antenna_check.sh

# the layouts are read as they stand and never rebuilt from here
ANTENNA_RXBB_GDS ?= build/rxbb/final.gds
ANTENNA_SLICE_GDS ?= build/corr_slice/final.gds

antenna_check = ANTENNA_THREADS=$(ANTENNA_THREADS) ANTENNA_TIMEOUT=$(ANTENNA_TIMEOUT) scripts/antenna_check.sh

# the strict deck, derived afresh at every run
define antenna_derive
	mkdir -p $(ANTENNA_BUILD)
	python3 scripts/antenna_strict.py --deck $(ANTENNA_KIT_DECK) --output $(ANTENNA_DECK)
endef

.PHONY: rxbb-antenna corr_slice-antenna antenna-cases

rxbb-antenna: $(ANTENNA_SCRIPTS)
	$(antenna_derive)
	$(antenna_check) $(ANTENNA_DECK) $(ANTENNA_RXBB_GDS) rxbb $(ANTENNA_BUILD)/rxbb

corr_slice-antenna: $(ANTENNA_SCRIPTS)
	$(antenna_derive)
	$(antenna_check) $(ANTENNA_DECK) $(ANTENNA_SLICE_GDS) corr_slice $(ANTENNA_BUILD)/corr_slice

# test layouts, the exit status that each must give (1 for violations) and the rule that it must break
ANTENNA_CASES := antenna_bare:1:Ant.b_Metal2 antenna_driver_low:0 antenna_driver_high:1:Ant.b_Metal2 \
    antenna_protected:0 antenna_late_diode:1:Ant.b_Metal2
ANTENNA_CASE_DIR := $(ANTENNA_BUILD)/cases

# The kit's own deck must pass the driver joined through Metal3, since it joins the whole net
# before it looks. A cut report and a deck that is already strict must be refused.
antenna-cases: $(ANTENNA_SCRIPTS) tests/antenna/antenna_cases.py
	$(antenna_derive)
	$(PYTHON_EXE) tests/antenna/antenna_cases.py --output $(ANTENNA_CASE_DIR)
	for case in $(ANTENNA_CASES); do \
	    name=$${case%%:*}; \
	    expected=$${case#*:}; \
	    rule=$${expected#*:}; \
	    expected=$${expected%%:*}; \
	    $(antenna_check) $(ANTENNA_DECK) $(ANTENNA_CASE_DIR)/$$name.gds $$name $(ANTENNA_CASE_DIR)/$$name \
	        > $(ANTENNA_CASE_DIR)/$$name.txt 2>&1; \
	    status=$$?; \
	    grep -H '^ANTENNA\|^violation' $(ANTENNA_CASE_DIR)/$$name.txt; \
	    test $$status -eq $$expected || { echo "antenna-cases: $$name ended with $$status"; exit 1; }; \
	    if [ $$expected -eq 1 ]; then \
	        grep -q "^violation.* $$rule " $(ANTENNA_CASE_DIR)/$$name.txt \
	            || { echo "antenna-cases: $$name does not break $$rule"; exit 1; }; \
	    fi; \
	done
	$(antenna_check) $(ANTENNA_KIT_DECK) $(ANTENNA_CASE_DIR)/antenna_driver_high.gds antenna_driver_high \
	    $(ANTENNA_CASE_DIR)/kit_antenna_driver_high --kit-deck > $(ANTENNA_CASE_DIR)/kit_antenna_driver_high.txt 2>&1 \
	    || { cat $(ANTENNA_CASE_DIR)/kit_antenna_driver_high.txt; echo "antenna-cases: the kit's deck fails the late driver"; exit 1; }
	grep -H '^ANTENNA' $(ANTENNA_CASE_DIR)/kit_antenna_driver_high.txt
	head -c 4000 $(ANTENNA_CASE_DIR)/antenna_bare/antenna.lyrdb > $(ANTENNA_CASE_DIR)/cut.lyrdb
	python3 scripts/antenna_report.py --report $(ANTENNA_CASE_DIR)/cut.lyrdb --top antenna_bare; \
	    test $$? -eq 2 || { echo "antenna-cases: the cut report was not refused"; exit 1; }
	python3 scripts/antenna_strict.py --deck $(ANTENNA_DECK) --output $(ANTENNA_CASE_DIR)/twice.drc; \
	    test $$? -eq 1 || { echo "antenna-cases: a strict deck was derived again"; exit 1; }
	@echo "ANTENNA CASES PASS"

# the cell, pin, net and driver behind each violation of the last run, from the level's database
ANTENNA_RXBB_DB ?= build/rxbb/final.odb
ANTENNA_SLICE_DB ?= build/corr_slice/final.odb

antenna_nets = ANTENNA_DB=$(1) ANTENNA_TABLE=$(2)/violations.tsv ANTENNA_NETS=$(2)/nets.tsv \
    $(call pnr,scripts/antenna_nets.tcl) > $(2)/nets.log 2>&1 || { tail -n 30 $(2)/nets.log; exit 2; }

.PHONY: rxbb-antenna-nets corr_slice-antenna-nets

rxbb-antenna-nets:
	@test -f $(ANTENNA_BUILD)/rxbb/violations.tsv || { echo "antenna: run rxbb-antenna first"; exit 2; }
	$(call antenna_nets,$(ANTENNA_RXBB_DB),$(ANTENNA_BUILD)/rxbb)
	tail -n 1 $(ANTENNA_BUILD)/rxbb/nets.log

corr_slice-antenna-nets:
	@test -f $(ANTENNA_BUILD)/corr_slice/violations.tsv || { echo "antenna: run corr_slice-antenna first"; exit 2; }
	$(call antenna_nets,$(ANTENNA_SLICE_DB),$(ANTENNA_BUILD)/corr_slice)
	tail -n 1 $(ANTENNA_BUILD)/corr_slice/nets.log
