include tools/delay_line.mk

DELAY_LINE_BUILD ?= build/delay_line
DELAY_LINE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DELAY_LINE_MODELS := $(DELAY_LINE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(DELAY_LINE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(DELAY_LINE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(DELAY_LINE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(DELAY_LINE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(DELAY_LINE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

DELAY_LINE_NEW ?= rtl/corr_delay_line.v
DELAY_LINE_REF := tests/delay_line/corr_delay_line_ref.v
DELAY_LINE_UNIT_RTL := rtl/clock_gate.v rtl/corr_adder_tree.v $(DELAY_LINE_REF)
DELAY_LINE_SLICE_RTL := rtl/clock_gate.v rtl/sram_2p_256x32.v rtl/corr_adder_tree.v rtl/corr_accumulator.v \
    rtl/corr_energy.v rtl/corr_noise.v rtl/corr_slice.v $(DELAY_LINE_REF) tests/delay_line/corr_slice_ref.v
DELAY_LINE_UNIT_TB := tests/delay_line/delay_line_compare_tb.sv
DELAY_LINE_SLICE_TB := tests/delay_line/slice_compare_tb.sv

# compared cycles of each run, and compared cycles between two random states of the new unit
DELAY_LINE_UNIT_CYCLES ?= 60000
DELAY_LINE_SLICE_CYCLES ?= 60000
DELAY_LINE_REDRAW ?= 500
DELAY_LINE_WRONG_CYCLES ?= 20000

# the wrong rotation: every stage of the code's turn goes right by its amount instead of left
DELAY_LINE_WRONG_ROTATION_SED := -e 's/{code\[28:0\], code\[29\]}/{code[0], code[29:1]}/' \
    -e 's/{turn_1\[27:0\], turn_1\[29:28\]}/{turn_1[1:0], turn_1[29:2]}/' \
    -e 's/{turn_2\[25:0\], turn_2\[29:26\]}/{turn_2[3:0], turn_2[29:4]}/' \
    -e 's/{turn_4\[21:0\], turn_4\[29:22\]}/{turn_4[7:0], turn_4[29:8]}/' \
    -e 's/{turn_8\[13:0\], turn_8\[29:14\]}/{turn_8[15:0], turn_8[29:16]}/'

# the wrong reset: the write position past the last slot, since a wrong bank or slot within the line only turns the
# ring of rows, which reads the same once it has been written again
DELAY_LINE_WRONG_RESET_SED := -e "s/slot <= 5'd0;/slot <= 5'd30;/"

# bank 0's row write enable inverted, a mutant that the slice's own bench lets through: the rows of bank 0
# are then written while the line stands still
DELAY_LINE_WRONG_ENABLE_SED := -e 's/assign bank_write\[b\] = advance & (bank == b);/assign bank_write[b] = (b == 0) ? ~(advance \& (bank == b)) : (advance \& (bank == b));/'

# one run, whose log must hold the pass line: name, file list, top, seed, plusargs, pass line
define delay_line_run
	start=$$(date +%s); \
	timeout 300 $(call simulate_two_state,$(2),$(3),$(4),corr_delay_line) $(5) > $(DELAY_LINE_BUILD)/$(1).log 2>&1 \
	    || { tail -n 30 $(DELAY_LINE_BUILD)/$(1).log; exit 1; }; \
	grep -qx '$(6)' $(DELAY_LINE_BUILD)/$(1).log || { tail -n 30 $(DELAY_LINE_BUILD)/$(1).log; exit 1; }; \
	grep -H '^delay line compare:\|^slice compare:' $(DELAY_LINE_BUILD)/$(1).log; \
	echo "$(1): $(6) in $$(( $$(date +%s) - start )) s"
endef

# a copy of the new unit, changed by sed, on which the unit bench must fail: name, sed expressions, changed lines,
# seed
define delay_line_bad_copy
	mkdir -p $(DELAY_LINE_BUILD)/$(1)
	sed $(2) $(DELAY_LINE_NEW) > $(DELAY_LINE_BUILD)/$(1)/corr_delay_line.v
	test "$$(diff $(DELAY_LINE_NEW) $(DELAY_LINE_BUILD)/$(1)/corr_delay_line.v | grep -c '^>')" -eq $(3) \
	    || { echo "delay-line-compare: $(1) did not change $(3) lines of $(DELAY_LINE_NEW)"; exit 1; }
	printf '%s\n' +define+FUNCTIONAL +incdir+tools $(DELAY_LINE_MODELS) $(DELAY_LINE_UNIT_RTL) \
	    $(DELAY_LINE_BUILD)/$(1)/corr_delay_line.v $(DELAY_LINE_UNIT_TB) > $(DELAY_LINE_BUILD)/$(1)/unit.f
	log=$(DELAY_LINE_BUILD)/$(1)/unit.log; \
	timeout 300 $(call simulate_two_state,$(DELAY_LINE_BUILD)/$(1)/unit.f,delay_line_compare_tb,$(4),corr_delay_line) \
	    +period_ps=8013 +cycles=$(DELAY_LINE_WRONG_CYCLES) +redraw=$(DELAY_LINE_REDRAW) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qx 'DELAY LINE UNIT FAIL' $$log || ! grep -q 'pairs differ\|tree results differ' $$log; then \
	    tail -n 30 $$log; echo "delay-line-compare: $(1) was not found (exit $$status)"; exit 1; \
	fi; \
	grep -m 2 -A 3 '^ERROR' $$log; grep -H '^delay line compare:\|mismatches\|^DELAY LINE' $$log; \
	echo "$(1): found, as it must be (exit $$status)"
endef

.PHONY: delay-line-compare

delay-line-compare: $(DELAY_LINE_NEW) $(DELAY_LINE_UNIT_RTL) $(DELAY_LINE_SLICE_RTL) $(DELAY_LINE_UNIT_TB) \
    $(DELAY_LINE_SLICE_TB)
	mkdir -p $(DELAY_LINE_BUILD)
	printf '%s\n' +define+FUNCTIONAL +incdir+tools $(DELAY_LINE_MODELS) $(DELAY_LINE_UNIT_RTL) $(DELAY_LINE_NEW) \
	    $(DELAY_LINE_UNIT_TB) > $(DELAY_LINE_BUILD)/unit.f
	printf '%s\n' +define+FUNCTIONAL $(DELAY_LINE_MODELS) $(DELAY_LINE_SLICE_RTL) $(DELAY_LINE_NEW) \
	    $(DELAY_LINE_SLICE_TB) > $(DELAY_LINE_BUILD)/slice.f
	$(call delay_line_run,unit_fast,$(DELAY_LINE_BUILD)/unit.f,delay_line_compare_tb,1, \
	    +period_ps=8013 +cycles=$(DELAY_LINE_UNIT_CYCLES) +redraw=$(DELAY_LINE_REDRAW),DELAY LINE UNIT PASS)
	$(call delay_line_run,unit_slow,$(DELAY_LINE_BUILD)/unit.f,delay_line_compare_tb,2, \
	    +period_ps=16026 +cycles=$(DELAY_LINE_UNIT_CYCLES) +redraw=$(DELAY_LINE_REDRAW),DELAY LINE UNIT PASS)
	$(call delay_line_run,slice_fast,$(DELAY_LINE_BUILD)/slice.f,slice_compare_tb,3, \
	    +period_ps=8013 +cycles=$(DELAY_LINE_SLICE_CYCLES),DELAY LINE SLICE PASS)
	$(call delay_line_run,slice_slow,$(DELAY_LINE_BUILD)/slice.f,slice_compare_tb,4, \
	    +period_ps=16026 +cycles=$(DELAY_LINE_SLICE_CYCLES),DELAY LINE SLICE PASS)
	$(call delay_line_bad_copy,wrong_rotation,$(DELAY_LINE_WRONG_ROTATION_SED),5,5)
	$(call delay_line_bad_copy,wrong_reset,$(DELAY_LINE_WRONG_RESET_SED),1,6)
	$(call delay_line_bad_copy,wrong_enable,$(DELAY_LINE_WRONG_ENABLE_SED),1,7)
