PATH_CLASSES_CLOCKS := clk_fs clk_fs2 clk_sys clk_scan
PATH_CLASSES_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/$(mode)_$(corner).paths.rpt))
PATH_CLASSES_SUMMARY := $(FLAT_RUN)/path_classes.rpt
path_classes_sdc = constraints/rxbb_$(1).sdc

# Classes that each mode has for certain. In shift the resets reach every flop straight from their
# ports, whose hold is false, and that mode has no removal check.
PATH_CLASSES_SETUP_full := clk_fs clk_sys inputs outputs into_slices out_of_slices recovery gating
PATH_CLASSES_HOLD_full := $(PATH_CLASSES_SETUP_full)
PATH_CLASSES_SETUP_narrow := clk_fs2 clk_sys inputs outputs into_slices out_of_slices recovery gating
PATH_CLASSES_HOLD_narrow := $(PATH_CLASSES_SETUP_narrow)
PATH_CLASSES_SETUP_shift := clk_scan inputs outputs into_slices out_of_slices recovery
PATH_CLASSES_HOLD_shift := clk_scan inputs outputs into_slices out_of_slices

# one session for each mode and corner, since corners loaded together mix their latencies
$(FLAT_RUN)/%.paths.rpt: $(FLAT_INPUTS) $(foreach mode,$(FLAT_MODES),$(call path_classes_sdc,$(mode))) \
        scripts/path_classes.tcl scripts/flat_session.tcl scripts/path_classes.mk
	mkdir -p $(@D)
	rm -f $@ $(FLAT_RUN)/$*.paths.rows
	FLAT_STAGE=$(FLAT_STAGE) FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	    FLAT_SDC=$(call path_classes_sdc,$(call flat_mode,$*)) FLAT_TOP_TREE=$(FLAT_TOP_TREE) \
	    FLAT_LIBS='$(FLAT_LIBS_$(call flat_corner,$*))' FLAT_CAP_SCALE=$(FLAT_CAP_SCALE_$(call flat_corner,$*)) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	    FLAT_WORK=$(FLAT_RUN)/$*.paths PATH_CLASSES_REPORT=$@ PATH_CLASSES_ROWS=$(FLAT_RUN)/$*.paths.rows \
	    PATH_CLASSES_CLOCKS='$(PATH_CLASSES_CLOCKS)' \
	    PATH_CLASSES_SETUP='$(PATH_CLASSES_SETUP_$(call flat_mode,$*))' PATH_CLASSES_HOLD='$(PATH_CLASSES_HOLD_$(call flat_mode,$*))' \
	    $(call pnr,scripts/path_classes.tcl) > $(FLAT_RUN)/$*.paths.log 2>&1; status=$$?; rm -rf $(FLAT_RUN)/$*.paths; \
	    [ $$status = 0 ] || { tail -n 30 $(FLAT_RUN)/$*.paths.log; exit 1; }

$(FLAT_RUN)/%.paths.rows: $(FLAT_RUN)/%.paths.rpt
	@test -f $@ || { echo "$@ is missing: remove $< and run again"; exit 1; }

# Each session takes 4 threads, so the sessions run one after another even under make -j.
.NOTPARALLEL: $(PATH_CLASSES_SUMMARY)

$(PATH_CLASSES_SUMMARY): $(PATH_CLASSES_REPORTS) $(PATH_CLASSES_REPORTS:.rpt=.rows)
	{ head -n 1 $(<:.rpt=.rows); for rows in $(filter %.rows,$^); do tail -n +2 $$rows; done; } > $@.part
	mv $@.part $@

.PHONY: path-classes

path-classes: $(PATH_CLASSES_SUMMARY)
	@echo "worst path of each class on the $(FLAT_STAGE) top"; cat $<
