SHELL := /bin/bash
OWN_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
OWN_WORK ?= build/own_checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: tm2-spacing-engine tm2-spacing-top tm2-spacing-selftest \
        four-state-engine four-state-top four-state-selftest

# $(call expect_pass,line,command,log) and $(call expect_fail,line,command,log)
expect_pass = $(2) >$(3) 2>&1; status=$$?; cat $(3); [ $$status -eq 0 ] && grep -q "^$(1)" $(3)
expect_fail = $(2) >$(3) 2>&1; status=$$?; cat $(3); [ $$status -ne 0 ] && grep -q "^$(1)" $(3)

# TOPMETAL2 SPACING
ENGINE_GDS ?= build/ace_engine/final.gds
TOP_GDS ?= build/ace_top/final.gds
TM2_SPACING := $(KLAYOUT_PYTHON) scripts/tm2_spacing.py
TM2_WORK := $(OWN_WORK)/tm2

tm2-spacing-engine:
	$(TM2_SPACING) check $(ENGINE_GDS) --top ace_engine

tm2-spacing-top:
	$(TM2_SPACING) check $(TOP_GDS) --top ace_top

tm2-spacing-selftest:
	mkdir -p $(TM2_WORK)
	$(TM2_SPACING) sample $(TM2_WORK)/close.gds --space 3
	$(TM2_SPACING) sample $(TM2_WORK)/apart.gds --space 6
	$(TM2_SPACING) sample $(TM2_WORK)/short_run.gds --space 3 --offset 60
	$(call expect_fail,TM2 SPACING FAIL,$(TM2_SPACING) check $(TM2_WORK)/close.gds --top tm2_pair,$(TM2_WORK)/close.log)
	$(call expect_pass,TM2 SPACING PASS,$(TM2_SPACING) check $(TM2_WORK)/apart.gds --top tm2_pair,$(TM2_WORK)/apart.log)
	$(call expect_pass,TM2 SPACING PASS,$(TM2_SPACING) check $(TM2_WORK)/short_run.gds --top tm2_pair,$(TM2_WORK)/short_run.log)
	$(call expect_fail,TM2 SPACING FAIL,$(TM2_SPACING) check $(TM2_WORK)/missing.gds --top tm2_pair,$(TM2_WORK)/missing.log)
	$(call expect_fail,TM2 SPACING FAIL,$(TM2_SPACING) check $(TM2_WORK)/apart.gds --top ace_top,$(TM2_WORK)/no_top.log)
	@echo "TM2 SPACING SELFTEST PASS"

# FOUR-STATE RESET
ENGINE_NETLIST ?= build/ace_engine/final.v
TOP_NETLIST ?= build/ace_top/final.v
FOUR_STATE_WORK := $(OWN_WORK)/four_state
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(FOUR_STATE_WORK)/sg13g2_stdcell_clock_to_q.v
FOUR_STATE_MODELS := $(CELL_MODELS) $(KIT_VERILOG)/sg13g2_udp.v \
    $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Under Icarus the kit's flops switch Q in the same time step as their clock,
# so a flop behind clock buffers or a clock gate can load the value that its
# driver took on that very edge. Q and Q_N of every storage cell are given
# 100 ps in a copy of the model under the work folder. The specify blocks
# cannot carry the delay, because Icarus reads no escaped instance names
# from SDF.
$(CELL_MODELS): $(KIT_VERILOG)/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $< >$@.part
	grep -q 'buf #0.1 (Q, ' $@.part
	mv $@.part $@

# $(call four_state,run,defines,netlists)
define four_state
	mkdir -p $(FOUR_STATE_WORK)
	@for netlist in $(3); do \
	    test -s $$netlist || { echo "FOUR STATE FAIL: cannot read $$netlist"; exit 1; }; \
	done
	iverilog -o $(FOUR_STATE_WORK)/$(1).vvp -s reset_x_tb -DFUNCTIONAL $(2) \
	    tb/reset_x_tb.v $(3) $(FOUR_STATE_MODELS) >$(FOUR_STATE_WORK)/$(1).compile.log 2>&1 \
	    || { grep -v 'ifnone with an edge' $(FOUR_STATE_WORK)/$(1).compile.log; \
	         echo "FOUR STATE FAIL: $(1) does not compile"; exit 1; }
	vvp -n $(FOUR_STATE_WORK)/$(1).vvp | tee $(FOUR_STATE_WORK)/$(1).log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] && grep -q "^FOUR STATE PASS" $(FOUR_STATE_WORK)/$(1).log
endef

FOUR_STATE_RUN ?= engine

four-state-engine: $(CELL_MODELS)
	$(call four_state,$(FOUR_STATE_RUN),-DENGINE_LEVEL,$(ENGINE_NETLIST))

four-state-top: $(CELL_MODELS)
	$(call four_state,top,,$(TOP_NETLIST) $(ENGINE_NETLIST))

# The self-test ties the reset of the flop named by SELFTEST_FLOP inactive
# and requires the check to catch its X. The load_ready flop is taken because
# it holds its value while no frame is loaded, whereas res_valid reloads from
# cleared flops on the first edge and hides the fault. A missing netlist must
# fail too.
SELFTEST_FLOP ?= u_bank_control.load_ready
SELFTEST_NETLIST := $(FOUR_STATE_WORK)/engine_untied_reset.v

four-state-selftest: $(CELL_MODELS)
	mkdir -p $(FOUR_STATE_WORK)
	@test -s $(ENGINE_NETLIST) || { echo "FOUR STATE SELFTEST FAIL: cannot read $(ENGINE_NETLIST)"; exit 1; }
	awk -v flop='$(SELFTEST_FLOP)' -v tie="1'b1" ' \
	    $$1 ~ /^sg13g2_/ && index($$2, flop) { inside = 1 } \
	    inside && sub(/\.RESET_B\([^)]*\)/, ".RESET_B(" tie ")") { tied++ } \
	    inside && /\);/ { inside = 0 } \
	    { print } \
	    END { if (tied != 1) { print "found " tied + 0 " reset pins of " flop > "/dev/stderr"; exit 1 } }' \
	    $(ENGINE_NETLIST) >$(SELFTEST_NETLIST)
	$(call expect_fail,FOUR STATE FAIL,$(MAKE) --no-print-directory -f $(OWN_CHECKS_MK) four-state-engine \
	    ENGINE_NETLIST=$(SELFTEST_NETLIST) FOUR_STATE_RUN=untied_reset,$(FOUR_STATE_WORK)/selftest_untied_reset.log)
	$(call expect_fail,FOUR STATE FAIL,$(MAKE) --no-print-directory -f $(OWN_CHECKS_MK) four-state-engine \
	    ENGINE_NETLIST=$(FOUR_STATE_WORK)/missing.v FOUR_STATE_RUN=missing,$(FOUR_STATE_WORK)/selftest_missing.log)
	@echo "FOUR STATE SELFTEST PASS"
