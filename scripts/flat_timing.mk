# FLAT TIMING
# Both levels' final netlists and parasitics, the engines as netlists, one
# OpenSTA session for each mode and corner.
PYTHON ?= python3
FLAT_STA ?= sta
FLAT_THREADS ?= 3
FLAT_DIR ?= build/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_SDC ?= constraints/ace_top.sdc
FLAT_EXTRA_SDC ?=
FLAT_PATH_COUNT ?= 10
FLAT_INSERTION_LIMIT ?= 5.1
FLAT_SKEW_LIMIT ?= 0.7
FLAT_CLOCKS ?= clk rd_clk

FLAT_ENGINE_OUT ?= build/signoff/ace_engine
FLAT_TOP_OUT ?= build/signoff/ace_top
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_ENGINE_SPEF_$(corner) ?= $$(FLAT_ENGINE_OUT)/parasitics/$(corner).spef))
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_TOP_SPEF_$(corner) ?= $$(FLAT_TOP_OUT)/parasitics/$(corner).spef))

# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C
# view beside the cells' -40 C one.
FLAT_CELL_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
FLAT_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLAT_LIBS_slow_1p08V_125C ?= $(FLAT_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
FLAT_LIBS_fast_1p32V_m40C ?= $(FLAT_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-session-$(mode)-$(corner)))
flat_mode = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))
FLAT_JUDGE = $(PYTHON) scripts/flat_timing.py
FLAT_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: flat-timing clock-tree-check flat-timing-selftest flat-sessions $(FLAT_SESSIONS)

# A session that stops leaves no result, which the summary counts as a
# failure, so make goes on to print it.
flat-sessions: $(FLAT_SESSIONS)

$(FLAT_SESSIONS): flat-session-%:
	@mkdir -p $(FLAT_DIR)/$(flat_mode)/$(flat_corner)
	@echo "flat: $(flat_mode) $(flat_corner)"
	@FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) \
	    FLAT_LIBS="$(FLAT_LIBS_$(flat_corner))" \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(flat_corner)) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF_$(flat_corner)) \
	    FLAT_SDC=$(FLAT_SDC) FLAT_EXTRA_SDC="$(FLAT_EXTRA_SDC)" FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) \
	    FLAT_THREADS=$(FLAT_THREADS) FLAT_SESSION_DIR=$(FLAT_DIR)/$(flat_mode)/$(flat_corner) \
	    $(FLAT_STA) -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(flat_mode)/$(flat_corner)/session.log 2>&1 \
	    || { grep "ERROR\|Error" $(FLAT_DIR)/$(flat_mode)/$(flat_corner)/session.log | head -3; \
	         echo "flat: $(flat_mode) $(flat_corner) stopped, see $(FLAT_DIR)/$(flat_mode)/$(flat_corner)/session.log"; }

flat-timing: flat-sessions
	@$(FLAT_JUDGE) timing --dir $(FLAT_DIR) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)"

clock-tree-check: flat-sessions
	@$(FLAT_JUDGE) clock --dir $(FLAT_DIR) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	    --clocks "$(FLAT_CLOCKS)" --insertion $(FLAT_INSERTION_LIMIT) --skew $(FLAT_SKEW_LIMIT)

# SELF-TEST
# Both checks must fail on a missing parasitics file, and on a copy of the
# top's netlist in which delay cells hold back one engine's clock, with a
# clock-path slew limit that no pin meets.
FLAT_SELFTEST_DIR ?= $(FLAT_DIR)/selftest
FLAT_SELFTEST_CORNER ?= $(firstword $(FLAT_CORNERS))
FLAT_SELFTEST_ENGINE ?= u_engine_2
FLAT_SELFTEST_DELAY_CELLS ?= 6
FLAT_SELFTEST_ARGS = --modes func --corners $(FLAT_SELFTEST_CORNER)

flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST_DIR)
	mkdir -p $(FLAT_SELFTEST_DIR)

	$(MAKE) -f $(FLAT_MAKEFILE) --no-print-directory flat-sessions FLAT_DIR=$(FLAT_SELFTEST_DIR)/missing FLAT_MODES=func \
	    FLAT_CORNERS=$(FLAT_SELFTEST_CORNER) FLAT_TOP_SPEF_$(FLAT_SELFTEST_CORNER)=$(FLAT_SELFTEST_DIR)/absent.spef
	! $(FLAT_JUDGE) timing --dir $(FLAT_SELFTEST_DIR)/missing $(FLAT_SELFTEST_ARGS) > $(FLAT_SELFTEST_DIR)/missing_timing.txt
	grep -q "^FAIL func .*left no result" $(FLAT_SELFTEST_DIR)/missing_timing.txt
	tail -1 $(FLAT_SELFTEST_DIR)/missing_timing.txt | grep -qx "FLAT TIMING FAIL"
	! $(FLAT_JUDGE) clock --dir $(FLAT_SELFTEST_DIR)/missing $(FLAT_SELFTEST_ARGS) > $(FLAT_SELFTEST_DIR)/missing_clock.txt
	tail -1 $(FLAT_SELFTEST_DIR)/missing_clock.txt | grep -qx "CLOCK TREE FAIL"

	$(FLAT_JUDGE) delay --netlist $(FLAT_TOP_NETLIST) --instance $(FLAT_SELFTEST_ENGINE) \
	    --count $(FLAT_SELFTEST_DELAY_CELLS) --out $(FLAT_SELFTEST_DIR)/top_delayed.v
	echo "set_max_transition -clock_path 0.001 [all_clocks]" > $(FLAT_SELFTEST_DIR)/clock_slew.sdc
	$(MAKE) -f $(FLAT_MAKEFILE) --no-print-directory flat-sessions FLAT_DIR=$(FLAT_SELFTEST_DIR)/delayed FLAT_MODES=func \
	    FLAT_CORNERS=$(FLAT_SELFTEST_CORNER) FLAT_TOP_NETLIST=$(FLAT_SELFTEST_DIR)/top_delayed.v \
	    FLAT_EXTRA_SDC=$(FLAT_SELFTEST_DIR)/clock_slew.sdc
	! $(FLAT_JUDGE) timing --dir $(FLAT_SELFTEST_DIR)/delayed $(FLAT_SELFTEST_ARGS) > $(FLAT_SELFTEST_DIR)/delayed_timing.txt
	grep -q "^FAIL func .*hold slack" $(FLAT_SELFTEST_DIR)/delayed_timing.txt
	tail -1 $(FLAT_SELFTEST_DIR)/delayed_timing.txt | grep -qx "FLAT TIMING FAIL"
	! $(FLAT_JUDGE) clock --dir $(FLAT_SELFTEST_DIR)/delayed $(FLAT_SELFTEST_ARGS) > $(FLAT_SELFTEST_DIR)/delayed_clock.txt
	grep -q "^FAIL func .* clk skew" $(FLAT_SELFTEST_DIR)/delayed_clock.txt
	grep -q "^FAIL func .* clk slew" $(FLAT_SELFTEST_DIR)/delayed_clock.txt
	tail -1 $(FLAT_SELFTEST_DIR)/delayed_clock.txt | grep -qx "CLOCK TREE FAIL"

	! $(FLAT_JUDGE) clock --dir $(FLAT_SELFTEST_DIR)/delayed $(FLAT_SELFTEST_ARGS) \
	    --insertion 0.001 --skew 0.0001 > $(FLAT_SELFTEST_DIR)/lowered_clock.txt
	grep -q "^FAIL func .* rd_clk insertion delay" $(FLAT_SELFTEST_DIR)/lowered_clock.txt
	@echo "flat-timing-selftest: every check failed on its bad input"
