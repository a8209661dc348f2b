# Angular correlation engine on IHP SG13G2

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all cases model-check sweep bench lint signoff-function early views help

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
	@echo "early        early sign-off of both levels"
	@echo "signoff      every level to GDS and the whole sign-off"
	@echo "views        hand-off views"

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py

sweep:
	$(PYTHON) model/gather_model.py --sweep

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

.PHONY: own-checks own-checks-selftest check-floorplan-final

check-floorplan-final:
	@status=0; \
	for level in ace_engine ace_top; do \
	    ACE_LEGALIZED=1 ACE_ODB=build/$$level/final.odb ACE_LEVEL=$$level ACE_CONFIG=flow/$$level/config.mk \
	        openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

own-checks:
	@failed=""; \
	for target in check-floorplan-final scan-shift four-state-engine four-state-top \
	              flat-timing clock-tree-check tm2-spacing-engine tm2-spacing-top; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

own-checks-selftest: scan-shift-selftest four-state-selftest flat-timing-selftest tm2-spacing-selftest

early:
	signoff run signoff/ace_engine.toml --early build/ace_engine/placed.odb
	signoff run signoff/ace_top.toml --early build/ace_top/placed.odb

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC of both
# levels, from their routed databases, in build/ace_engine and build/ace_top.
views: top
	@for level in ace_engine ace_top; do \
	    for view in final.gds $$level.lef $${level}_slow.lib $${level}_typ.lib $${level}_fast.lib \
	                final.v final.spef final.sdc; do \
	        test -s build/$$level/$$view || { echo "views: build/$$level/$$view is missing" >&2; exit 1; }; \
	    done; \
	done
	@echo "views: both levels complete in build/ace_engine and build/ace_top"

# SIGN-OFF
# Every level to GDS, then the sign-off command on each level and the
# project's own checks. Runs take hours, outside CI.
signoff: views
	mkdir -p build/logs
	@failed=""; \
	for level in ace_engine ace_top; do \
	    set -o pipefail; \
	    signoff run signoff/$$level.toml -j 8 2>&1 | tee build/logs/signoff_$$level.log || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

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
