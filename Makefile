# Angular correlation engine on IHP SG13G2

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all cases model-check sweep bench lint signoff-function early views help signoff

all: help

help:
	@echo "cases        regenerate tests/cases from the reference model"
	@echo "model-check  self-test of the reference model"
	@echo "sweep        gather-rate sweep of the cycle model"
	@echo "model        Murphi models of the arbiter and the token order"
	@echo "lint         Verilator lint of both levels"
	@echo "bench        testbench on the RTL through the sign-off tool"
	@echo "synth-engine floorplan-engine place-engine synth-top floorplan-top place-top"
	@echo "ci-place-engine  engine through global placement with its CI checks"
	@echo "compare-place    placement DEFs of two work areas (COMPARE_WORK_B)"
	@echo "latency-check  bench runs with the coordinate to sample latency probe"
	@echo "decap-capacitance  supply capacitance of the decap and filler cells in ngspice"
	@echo "deck-times   run time of each DRC deck in the last sign-off run of each level"
	@echo "early        early sign-off of both levels"
	@echo "signoff      every level to GDS and the whole sign-off"
	@echo "views        hand-off views"
	@echo "views-from-final  hand-off views from the final databases in place"
	@echo "mutant-shadow mutant-proofs  checks of the mutants that change no output"

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py

sweep:
	$(PYTHON) model/gather_model.py --sweep --jobs 4

include model/murphi/Makefile.inc

# RTL
TOP_RTL := rtl/common/*.v rtl/ihp/*.v rtl/engine/*.v rtl/ace_engine.v rtl/top/*.v rtl/ace_top.v
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

lint:
	verilator --lint-only -Wall -Wno-fatal -Irtl --top-module ace_top $(TOP_RTL) \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v +define+FUNCTIONAL \
	    $(KIT_CELLS) $(dir $(KIT_CELLS))sg13g2_udp.v

bench:
	signoff run signoff/ace_top.toml --only lock,design,bench

# FLOW
include flow/Makefile.inc

# PORT CHECKS
include port/Makefile.inc

# OWN CHECKS
# Targets that the sign-off command does not measure, each with a self-test
# on bad inputs.
include scripts/scan_shift.mk
include scripts/own_checks.mk
include scripts/flat_timing.mk
include scripts/compare_place.mk
include scripts/views_check.mk
include scripts/latency.mk
include scripts/decap_capacitance.mk
include scripts/deck_times.mk
include scripts/mutant_checks.mk

.PHONY: own-checks own-checks-selftest check-floorplan-final

check-floorplan-final:
	@status=0; \
	for level in ace_engine ace_top; do \
	    ACE_LEGALIZED=1 ACE_ODB=build/$$level/final.odb ACE_LEVEL=$$level ACE_CONFIG=flow/$$level/config.mk \
	        openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

OWN_CHECKS ?= sweep check-floorplan-final scan-shift four-state-engine four-state-top \
              flat-timing clock-tree-check tm2-spacing-engine tm2-spacing-top views-check \
              antenna-strict-top

# A check that fails while signoff/pending lists its target is open, as the
# sign-off command treats its own rows. A listed check that passes fails, so
# that no row outlives its miss.
OWN_PENDING ?= signoff/pending

own-checks:
	@test -f $(OWN_PENDING) || { echo "OWN CHECKS FAIL: $(OWN_PENDING) is missing"; exit 1; }
	@failed=""; open=""; \
	for target in $(OWN_CHECKS); do \
	    listed=no; \
	    grep -q "^$$target[[:space:]]" $(OWN_PENDING) && listed=yes; \
	    if $(MAKE) --no-print-directory $$target; then \
	        [ $$listed = yes ] && failed="$$failed $$target(passes-but-listed)"; \
	    elif [ $$listed = yes ]; then \
	        open="$$open $$target"; \
	    else \
	        failed="$$failed $$target"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "OWN CHECKS OPEN:$$open, listed in $(OWN_PENDING)"; exit 0; fi; \
	echo "OWN CHECKS PASS"

.PHONY: own-check-pass own-check-fail own-checks-pending-selftest

own-check-pass:
	@true

own-check-fail:
	@false

own-checks-pending-selftest:
	mkdir -p build/own_checks
	printf 'own-check-fail  listed miss\n' >build/own_checks/pending_fail
	printf 'own-check-pass  listed but met\n' >build/own_checks/pending_pass
	: >build/own_checks/pending_empty
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="own-check-pass" OWN_PENDING=build/own_checks/pending_empty \
	    | grep -q "^OWN CHECKS PASS"
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="own-check-pass own-check-fail" OWN_PENDING=build/own_checks/pending_fail \
	    | grep -q "^OWN CHECKS OPEN: own-check-fail"
	! $(MAKE) --no-print-directory own-checks OWN_CHECKS="own-check-fail" OWN_PENDING=build/own_checks/pending_empty
	! $(MAKE) --no-print-directory own-checks OWN_CHECKS="own-check-pass" OWN_PENDING=build/own_checks/pending_pass
	! $(MAKE) --no-print-directory own-checks OWN_CHECKS="own-check-pass" OWN_PENDING=build/own_checks/missing
	@echo "OWN CHECKS PENDING SELFTEST PASS"

own-checks-selftest: own-checks-pending-selftest scan-shift-selftest four-state-selftest flat-timing-selftest tm2-spacing-selftest \
                     compare-place-selftest views-check-selftest latency-check-selftest \
                     antenna-strict-selftest decap-capacitance-selftest deck-times-selftest

early:
	signoff run signoff/ace_engine.toml --early build/ace_engine/placed.odb
	signoff run signoff/ace_top.toml --early build/ace_top/placed.odb

# HAND-OFF VIEWS
# GDS, abstract LEF and netlist, SPEF per corner, SDC per mode and Liberty
# per corner and mode of both levels, from their final databases, in
# build/ace_engine and build/ace_top. views-from-final writes them from the
# final databases in place, without running the flow before.
VIEW_FILES = final.gds final.v $(1).lef \
             $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_shift_$(corner).lib $(1)_$(corner).spef) \
             $(1)_func.sdc $(1)_shift.sdc

.PHONY: views-from-final

define views_present
	@for view in $(addprefix build/ace_engine/,$(call VIEW_FILES,ace_engine)) \
	             $(addprefix build/ace_top/,$(call VIEW_FILES,ace_top)); do \
	    test -s $$view || { echo "views: $$view is missing" >&2; exit 1; }; \
	done
	@echo "views: both levels complete in build/ace_engine and build/ace_top"
endef

views: top
	$(views_present)

views-from-final:
	$(ACE_STAGE) ace_engine views
	$(ACE_STAGE) ace_top views
	$(views_present)

# SIGN-OFF
# Every level to GDS, the sign-off command on each level, the project's own
# checks and both port checks on the final netlists. The engine's sign-off,
# most of it the kit's extra DRC rules, runs while the top is built, and the
# top's sign-off waits for it so that the two DRC runs never share the cores.
# The strict antenna deck (about half an hour) and the port checks read only
# the hand-off views, so they run beside the top's sign-off. Runs take
# hours, outside CI.
# SIGNOFF_FLAGS=--record writes both levels' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff:
	mkdir -p build/logs
	@failed=""; \
	$(MAKE) --no-print-directory engine || exit 1; \
	signoff run signoff/ace_engine.toml -j 8 $(SIGNOFF_FLAGS) >build/logs/signoff_ace_engine.log 2>&1 & \
	engine_signoff=$$!; \
	views=pass; \
	$(MAKE) --no-print-directory views || { views=fail; failed="$$failed views"; }; \
	wait $$engine_signoff; \
	tail -n 1 build/logs/signoff_ace_engine.log; \
	tail -n 1 build/logs/signoff_ace_engine.log | grep -q 'SIGNOFF PASS' || failed="$$failed ace_engine"; \
	if [ $$views = pass ]; then \
	    $(MAKE) --no-print-directory antenna-strict-top >build/logs/antenna_strict_top.log 2>&1 & \
	    antenna=$$!; \
	    ( status=0; \
	      $(MAKE) --no-print-directory port-remap-final || { echo "port check failed: port-remap-final"; status=1; }; \
	      $(MAKE) --no-print-directory port-compare-final || { echo "port check failed: port-compare-final"; status=1; }; \
	      exit $$status ) >build/logs/port_checks.log 2>&1 & \
	    ports=$$!; \
	    signoff run signoff/ace_top.toml -j 8 $(SIGNOFF_FLAGS) 2>&1 | tee build/logs/signoff_ace_top.log; \
	    tail -n 1 build/logs/signoff_ace_top.log | grep -q 'SIGNOFF PASS' || failed="$$failed ace_top"; \
	    $(MAKE) --no-print-directory deck-times >build/logs/deck_times.log 2>&1 || failed="$$failed deck-times"; \
	    grep -h "DECK TIMES" build/logs/deck_times.log; \
	    $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(filter-out antenna-strict-top,$(OWN_CHECKS))" \
	        2>&1 | tee build/logs/own_checks.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed own-checks"; \
	    open=$$(sed -n 's/^OWN CHECKS OPEN:\(.*\), listed in .*/\1/p' build/logs/own_checks.log); \
	    wait $$antenna || failed="$$failed antenna-strict-top"; \
	    tail -n 2 build/logs/antenna_strict_top.log; \
	    wait $$ports || failed="$$failed port-checks"; \
	    grep -h "REMAP\|STREAMS\|port check failed" build/logs/port_checks.log | tail -n 4; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "make signoff: no level or check failed; open, listed in signoff/pending:$$open"; exit 0; fi; \
	echo "make signoff: every level and check passed"

# FLOORPLAN AND SCAN TARGETS
ENGINE_GP_ODB ?= build/flow/ci/work/results/ihp-sg13g2/ace_engine/base/3_3_place_gp.odb
ENGINE_PLACED_ODB ?= build/flow/work/results/ihp-sg13g2/ace_engine/base/3_place.odb
TOP_PLACED_ODB ?= build/flow/work/results/ihp-sg13g2/ace_top/base/3_place.odb

.PHONY: check-floorplan-engine check-floorplan-placed

check-floorplan-engine:
	ACE_ODB=$(ENGINE_GP_ODB) ACE_LEVEL=ace_engine ACE_CONFIG=flow/ace_engine/config.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-placed:
	ACE_LEGALIZED=1 ACE_ODB=$(ENGINE_PLACED_ODB) ACE_LEVEL=ace_engine ACE_CONFIG=flow/ace_engine/config.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl
	ACE_LEGALIZED=1 ACE_ODB=$(TOP_PLACED_ODB) ACE_LEVEL=ace_top ACE_CONFIG=flow/ace_top/config.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# TOP NETLIST FOR CI
# The top is synthesized with the engines as black boxes, so that its early
# sign-off needs no engine layout.
CI_TOP_WORK := $(CURDIR)/build/flow/ci_top
SUM_MACRO := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CI_TOP_NETLIST := $(CI_TOP_WORK)/work/results/ihp-sg13g2/ace_top/base/1_2_yosys.v

.PHONY: ci-synth-top

ci-synth-top:
	rm -rf $(CI_TOP_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ace_top/config.mk \
	    WORK_HOME=$(CI_TOP_WORK)/work NUM_CORES=4 ACE_FLOW_WORK=$(CI_TOP_WORK) \
	    SYNTH_BLACKBOXES=ace_engine ACE_ABSTRACT_FILES= \
	    VERILOG_FILES="$(CURDIR)/rtl/ace_top.v $(sort $(wildcard $(CURDIR)/rtl/top/*.v)) $(CURDIR)/rtl/ace_engine.v $(sort $(wildcard $(CURDIR)/rtl/engine/*.v)) $(sort $(wildcard $(CURDIR)/rtl/ihp/*.v)) $(sort $(wildcard $(CURDIR)/rtl/common/*.v))" \
	    ADDITIONAL_LEFS="$(SUM_MACRO)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SUM_MACRO)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	    ADDITIONAL_LIBS="$(SUM_MACRO)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $(SUM_MACRO)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
	    ADDITIONAL_SLOW_LIBS="$(SUM_MACRO)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $(SUM_MACRO)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
	    ADDITIONAL_FAST_LIBS="$(SUM_MACRO)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib $(SUM_MACRO)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" \
	    ADDITIONAL_TYP_LIBS="$(SUM_MACRO)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(SUM_MACRO)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" \
	    $(CI_TOP_NETLIST)
	test -s $(CI_TOP_NETLIST)
