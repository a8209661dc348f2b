# SCAN SHIFT SIMULATION
PYTHON ?= python3
SCAN_WORK ?= build/scan_sim
SCAN_JOBS ?= 4
SCAN_ENGINE_NETLIST ?= build/ace_engine/final.v
SCAN_ENGINE_CHAINS ?= build/ace_engine/scan_chains.txt
SCAN_TOP_NETLIST ?= build/ace_top/final.v
SCAN_TOP_CHAINS ?= build/ace_top/scan_chains.txt

# The cell models are the ones that the port checks write from the Liberty.
SCAN_CELL_MODELS ?= build/port/models/cells_ihp.v
SCAN_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS := $(SCAN_CELL_MODELS) port/clock_gate_models.v \
               $(SCAN_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SCAN_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SCAN_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --jobs $(SCAN_JOBS) --period 40 \
              --tie scan_mode=1 --tie scan_en=1 $(addprefix --model ,$(SCAN_MODELS))
SCAN_ENGINE := $(SCAN_SHIFT) --top ace_engine --reset rst_n

.PHONY: scan-shift scan-shift-engine scan-shift-top scan-shift-selftest

scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine: $(SCAN_CELL_MODELS)
	mkdir -p $(SCAN_WORK)
	$(SCAN_ENGINE) --netlist $(SCAN_ENGINE_NETLIST) --chains ace_engine=$(SCAN_ENGINE_CHAINS) \
	    --work $(SCAN_WORK)/engine | tee $(SCAN_WORK)/engine.log
	grep -qx 'SCAN SHIFT PASS' $(SCAN_WORK)/engine.log

# Chains 0 to 7 of the top pass through the engines and take their lengths
# from the engine's chain file.
scan-shift-top: $(SCAN_CELL_MODELS)
	mkdir -p $(SCAN_WORK)
	$(SCAN_SHIFT) --top ace_top --reset rst_n --reset rd_rst_n \
	    --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_ENGINE_NETLIST) \
	    --chains ace_top=$(SCAN_TOP_CHAINS) --chains ace_engine=$(SCAN_ENGINE_CHAINS) \
	    --work $(SCAN_WORK)/top | tee $(SCAN_WORK)/top.log
	grep -qx 'SCAN SHIFT PASS' $(SCAN_WORK)/top.log

# SELF-TEST ON BAD INPUTS
# Each bad input is made from the engine's netlist or chain file and must
# fail with the expected reason. A flop is skipped by handing its SCD net on
# to the next flop, and a chain is cut by tying one SCD low. Names are taken
# from the chain file, which escapes brackets that the netlist does not.
SCAN_SELFTEST := $(SCAN_WORK)/selftest
SCAN_LENGTH = $$(sed -n '1s/^chain 0 [^ ]* [^ ]* [^ ]* //p' $(SCAN_ENGINE_CHAINS))
SCAN_SECOND = $$(grep -n '^chain 1 ' $(SCAN_ENGINE_CHAINS) | cut -d: -f1)

scan-shift-selftest: $(SCAN_CELL_MODELS)
	rm -rf $(SCAN_SELFTEST)
	mkdir -p $(SCAN_SELFTEST)

	SKIPPED="$$(sed -n 101p $(SCAN_ENGINE_CHAINS) | tr -d '\\')" \
	FOLLOWING="$$(sed -n 102p $(SCAN_ENGINE_CHAINS) | tr -d '\\')" \
	awk 'FNR == 1 { pass++ } \
	     { line = $$0; here = index(line, " \\" ENVIRON["SKIPPED"] " ") || index(line, " " ENVIRON["SKIPPED"] " (") } \
	     pass == 1 && here { inside = 1 } \
	     pass == 1 && inside && match(line, /\.SCD\([^)]*\)/) { source = substr(line, RSTART, RLENGTH); inside = 0 } \
	     pass == 1 { next } \
	     index(line, " \\" ENVIRON["FOLLOWING"] " ") || index(line, " " ENVIRON["FOLLOWING"] " (") { target = 1 } \
	     target && source != "" && sub(/\.SCD\([^)]*\)/, source, line) { target = 0 } \
	     { print line }' $(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_NETLIST) >$(SCAN_SELFTEST)/flop_skipped.v
	! cmp -s $(SCAN_ENGINE_NETLIST) $(SCAN_SELFTEST)/flop_skipped.v
	! $(SCAN_ENGINE) --netlist $(SCAN_SELFTEST)/flop_skipped.v --chains ace_engine=$(SCAN_ENGINE_CHAINS) \
	    --work $(SCAN_SELFTEST)/flop_skipped >$(SCAN_SELFTEST)/flop_skipped.log
	grep '^scan_in\[0\] -> scan_out\[0\] .* measured '$$(($(SCAN_LENGTH) - 1))' FAIL (length ' $(SCAN_SELFTEST)/flop_skipped.log
	grep '^scan_in\[1\] -> scan_out\[1\] .* PASS$$' $(SCAN_SELFTEST)/flop_skipped.log
	grep -x 'SCAN SHIFT FAIL' $(SCAN_SELFTEST)/flop_skipped.log

	CUT="$$(sed -n $$(($(SCAN_SECOND) + 200))p $(SCAN_ENGINE_CHAINS) | tr -d '\\')" \
	awk '{ line = $$0 } \
	     index(line, " \\" ENVIRON["CUT"] " ") || index(line, " " ENVIRON["CUT"] " (") { target = 1 } \
	     target && sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)", line) { target = 0 } \
	     { print line }' $(SCAN_ENGINE_NETLIST) >$(SCAN_SELFTEST)/chain_cut.v
	! cmp -s $(SCAN_ENGINE_NETLIST) $(SCAN_SELFTEST)/chain_cut.v
	! $(SCAN_ENGINE) --netlist $(SCAN_SELFTEST)/chain_cut.v --chains ace_engine=$(SCAN_ENGINE_CHAINS) \
	    --work $(SCAN_SELFTEST)/chain_cut >$(SCAN_SELFTEST)/chain_cut.log
	grep '^scan_in\[1\] -> scan_out\[1\] .* measured none FAIL (stuck at 0)' $(SCAN_SELFTEST)/chain_cut.log
	grep '^scan_in\[0\] -> scan_out\[0\] .* PASS$$' $(SCAN_SELFTEST)/chain_cut.log
	grep -x 'SCAN SHIFT FAIL' $(SCAN_SELFTEST)/chain_cut.log

	sed '3s/.*/no_such_flop/' $(SCAN_ENGINE_CHAINS) >$(SCAN_SELFTEST)/name_changed.txt
	! $(SCAN_ENGINE) --netlist $(SCAN_ENGINE_NETLIST) --chains ace_engine=$(SCAN_SELFTEST)/name_changed.txt \
	    --work $(SCAN_SELFTEST)/name_changed >$(SCAN_SELFTEST)/name_changed.log
	grep 'chain 0 lists no_such_flop, which is not in module ace_engine' $(SCAN_SELFTEST)/name_changed.log
	grep 'ace_engine: scan flop .* is in no chain' $(SCAN_SELFTEST)/name_changed.log
	grep -x 'SCAN SHIFT FAIL' $(SCAN_SELFTEST)/name_changed.log

	! $(SCAN_ENGINE) --netlist $(SCAN_SELFTEST)/no_netlist.v --chains ace_engine=$(SCAN_ENGINE_CHAINS) \
	    --work $(SCAN_SELFTEST)/no_netlist >$(SCAN_SELFTEST)/no_netlist.log
	grep 'no_netlist.v: cannot read' $(SCAN_SELFTEST)/no_netlist.log
	grep -x 'SCAN SHIFT FAIL' $(SCAN_SELFTEST)/no_netlist.log
	@echo "scan shift self-test: every bad input was caught"
