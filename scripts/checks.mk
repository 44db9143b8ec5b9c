CHECK_DIR := $(BUILD)/checks
CELL_MODELS := $(KIT)/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(SRAM_KIT)/verilog/$(SRAM).v
MODEL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
MODEL_FILES := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

# The memory clock shapers' delay cells with their delays. A list names them
# after the kit's models, whose definitions they replace.
CLOCK_CELL_MODELS := tb/clock_cells.v

.PHONY: scan-shift scan-shift-trf_quadrant scan-shift-kedougou_trf scan-shift-selftest \
  xcheck xcheck-rtl xcheck-netlist xcheck-top-netlist xcheck-selftest

# SIMULATION RESULTS
# A run passes on its testbench's pass line alone (pass line, logs).
pass_line = @for log in $(2); do grep -H "^$(1)" $$log || { echo "$$log: no '$(1)' line"; exit 1; }; done

# SCAN SHIFT
# Chains 4 + 2q and 5 + 2q of the top run through partition q.
scan_shift_args = --top $(1) --design $(call design_json,$(1)) --hold test_mode=1 --hold scan_en=1 \
  $(addprefix --define=,$(MODEL_DEFINES:-D%=%)) $(addprefix --model ,$(MODEL_FILES)) \
  $(addprefix --option=,$(SIM_NETLIST_OPTIONS))

SCAN_NETLISTS_trf_quadrant := --netlist $(PART)/final.v --chains $(PART)/reports/scan_chains.txt
SCAN_NETLISTS_kedougou_trf := --netlist $(BUILD)/kedougou_trf/final.v \
  --chains $(BUILD)/kedougou_trf/reports/scan_chains.txt \
  --netlist $(PART)/final.v --chains $(PART)/reports/scan_chains.txt@4,6,8,10 --model $(SRAM_MODEL) \
  --model $(CLOCK_CELL_MODELS)

$(CHECK_DIR)/scan_shift_trf_quadrant.f: scripts/scan_shift.py $(PART)/final.v
	$(PYTHON) scripts/scan_shift.py $(call scan_shift_args,trf_quadrant) $(SCAN_NETLISTS_trf_quadrant) --out $@

$(CHECK_DIR)/scan_shift_kedougou_trf.f: scripts/scan_shift.py $(BUILD)/kedougou_trf/final.v $(PART)/final.v $(CLOCK_CELL_MODELS)
	$(PYTHON) scripts/scan_shift.py $(call scan_shift_args,kedougou_trf) $(SCAN_NETLISTS_kedougou_trf) --out $@

scan-shift: scan-shift-trf_quadrant scan-shift-kedougou_trf

scan-shift-trf_quadrant scan-shift-kedougou_trf: scan-shift-%: $(CHECK_DIR)/scan_shift_%.log
	$(call pass_line,SCAN SHIFT PASSED,$<)

# The partition's netlist with two links of different chains swapped, and
# with scan_in[0] cut. Both runs must fail on a wrong scan_out bit.
$(CHECK_DIR)/scan_shift_fault_%.f: scripts/scan_shift.py $(PART)/final.v
	$(PYTHON) scripts/scan_shift.py $(call scan_shift_args,trf_quadrant) $(SCAN_NETLISTS_trf_quadrant) \
	  --fault $* --out $@

scan-shift-selftest: $(CHECK_DIR)/scan_shift_fault_swap.f $(CHECK_DIR)/scan_shift_fault_cut.f
	@for list in $^; do \
	  log=$${list%.f}.log; \
	  if $(call sim_command,$$list) > $$log 2>&1; then echo "$$log: a faulty netlist passed"; exit 1; fi; \
	  grep -m 4 "scan_out is" $$log || { echo "$$log: failed without a wrong bit"; tail -5 $$log; exit 1; }; \
	  grep -H "SCAN SHIFT FAILED" $$log || exit 1; \
	done
	@echo "scan shift self-test: both faults found"

# FOUR-STATE SIMULATION
XCHECK_TB_kedougou_trf := tests/xcheck/trf_xcheck_tb.sv
XCHECK_TB_trf_quadrant := tests/xcheck/trf_quadrant_xcheck_tb.sv

# file list: testbench, sources (written by a rule's recipe)
xcheck_list = printf '%s\n' '// top $(basename $(notdir $(1)))' $(MODEL_DEFINES) $(MODEL_FILES) \
  $(abspath $(2) $(1)) > $@

$(CHECK_DIR)/xcheck_kedougou_trf_rtl.f: $(RTL_kedougou_trf) $(XCHECK_TB_kedougou_trf) $(CLOCK_CELL_MODELS) scripts/checks.mk
	@mkdir -p $(@D)
	$(call xcheck_list,$(XCHECK_TB_kedougou_trf),$(SRAM_MODEL) $(CLOCK_CELL_MODELS) $(RTL_kedougou_trf))

$(CHECK_DIR)/xcheck_trf_quadrant_rtl.f: $(RTL_trf_quadrant) $(XCHECK_TB_trf_quadrant) scripts/checks.mk
	@mkdir -p $(@D)
	$(call xcheck_list,$(XCHECK_TB_trf_quadrant),$(RTL_trf_quadrant))

# The partition's netlists, with the package that the testbench imports
$(CHECK_DIR)/xcheck_trf_quadrant_%.f: $(PART)/%.v $(XCHECK_TB_trf_quadrant) scripts/checks.mk
	@mkdir -p $(@D)
	$(call xcheck_list,$(XCHECK_TB_trf_quadrant),rtl/trf_pkg.sv $<)
	printf '%s\n' $(SIM_NETLIST_OPTIONS) >> $@

# The top's final netlist, with the partition's and the memory's model
$(CHECK_DIR)/xcheck_kedougou_trf_final.f: $(BUILD)/kedougou_trf/final.v $(PART)/final.v \
  $(XCHECK_TB_kedougou_trf) $(CLOCK_CELL_MODELS) scripts/checks.mk
	@mkdir -p $(@D)
	$(call xcheck_list,$(XCHECK_TB_kedougou_trf),$(SRAM_MODEL) $(CLOCK_CELL_MODELS) rtl/trf_pkg.sv \
	  $(BUILD)/kedougou_trf/final.v $(PART)/final.v)
	printf '%s\n' $(SIM_NETLIST_OPTIONS) >> $@

XCHECK_RUNS_RTL := kedougou_trf_rtl trf_quadrant_rtl
XCHECK_RUNS_NETLIST := trf_quadrant_synth trf_quadrant_final
.SECONDARY: $(XCHECK_RUNS_NETLIST:%=$(CHECK_DIR)/xcheck_%.f)

xcheck: xcheck-rtl xcheck-netlist xcheck-top-netlist

xcheck-rtl: $(XCHECK_RUNS_RTL:%=$(CHECK_DIR)/xcheck_%.log)
	$(call pass_line,XCHECK PASSED,$^)

xcheck-netlist: $(XCHECK_RUNS_NETLIST:%=$(CHECK_DIR)/xcheck_%.log)
	$(call pass_line,XCHECK PASSED,$^)

xcheck-top-netlist: $(CHECK_DIR)/xcheck_kedougou_trf_final.log
	$(call pass_line,XCHECK PASSED,$^)

# The top's RTL with the reset of trk_valid taken out must fail on an
# unknown trk_valid.
XCHECK_FAULT := $(CHECK_DIR)/xcheck_fault

$(XCHECK_FAULT)/trf_merge.sv: rtl/trf_merge.sv
	@mkdir -p $(@D)
	grep -v "^ *trk_valid <= 1'b0;" $< > $@.new
	@test $$(diff $< $@.new | grep -c '^<') -eq 1 || { echo "$@: not exactly one line taken out"; exit 1; }
	@mv $@.new $@

$(XCHECK_FAULT)/xcheck.f: $(XCHECK_FAULT)/trf_merge.sv $(RTL_kedougou_trf) $(XCHECK_TB_kedougou_trf) $(CLOCK_CELL_MODELS)
	$(call xcheck_list,$(XCHECK_TB_kedougou_trf),$(SRAM_MODEL) $(CLOCK_CELL_MODELS) \
	  $(patsubst rtl/trf_merge.sv,$(XCHECK_FAULT)/trf_merge.sv,$(RTL_kedougou_trf)))

xcheck-selftest: $(XCHECK_FAULT)/xcheck.f
	@if $(call sim_command,$<) > $(XCHECK_FAULT)/xcheck.log 2>&1; then \
	  echo "$(XCHECK_FAULT)/xcheck.log: the RTL without the reset passed"; exit 1; fi
	@grep -m 4 "trk_valid is [xz]" $(XCHECK_FAULT)/xcheck.log \
	  || { echo "$(XCHECK_FAULT)/xcheck.log: failed without an unknown trk_valid"; tail -5 $(XCHECK_FAULT)/xcheck.log; exit 1; }
	@grep -H "XCHECK FAILED" $(XCHECK_FAULT)/xcheck.log
	@echo "four-state self-test: the missing reset was found"

# CORRIDORS
# The nets that the top's global routing took across each cut of the
# floorplan, held to the plan's share of the tracks
CORRIDOR_DIR := $(BUILD)/kedougou_trf/reports/corridors
FLOORPLAN_BUDGET = $(PYTHON) scripts/$(or $(TOP_PLAN),floorplan_budget.py) --partition $(PART_LEF) --sram-lef $(SRAM_LEF)

$(CORRIDOR_DIR)/measured.txt: $(BUILD)/kedougou_trf/groute.odb scripts/corridor_nets.tcl scripts/floorplan_budget.py \
  $(addprefix scripts/,$(TOP_PLAN)) \
  flow/kedougou_trf/floorplan.tcl flow/kedougou_trf/pdn.tcl
	@mkdir -p $(@D)
	$(FLOORPLAN_BUDGET) --write-cuts $(CORRIDOR_DIR)/cuts.txt > /dev/null
	$(call flow_env,kedougou_trf) CORRIDOR_DB=$< CORRIDOR_CUTS=$(CORRIDOR_DIR)/cuts.txt CORRIDOR_OUT=$@.new \
	  $(PNR) -log $(CORRIDOR_DIR)/count.log scripts/corridor_nets.tcl > /dev/null 2>&1 \
	  || { tail -20 $(CORRIDOR_DIR)/count.log; exit 1; }
	@mv $@.new $@

corridors: $(CORRIDOR_DIR)/measured.txt
	$(FLOORPLAN_BUDGET) --measured $< --pending signoff/pending > $(CORRIDOR_DIR)/budget.txt \
	  || { grep "FAIL\|listed" $(CORRIDOR_DIR)/budget.txt; exit 1; }
	@grep -A 20 "^Corridors" $(CORRIDOR_DIR)/budget.txt | head -22
	@grep "listed\|All rules hold" $(CORRIDOR_DIR)/budget.txt

# CELL CENSUS
# The top's routed cells by kind, from the stage that adds them, and the
# buffers and inverters of layout by the signal group that they serve
# (scripts/cell_census.tcl). The census fails on a cell of no kind and on a
# named pin that no group rule takes, so that it is run once more without
# the hold buffers' rule and once without the rule of the partitions' map
# pins, and must fail each time on that.
CENSUS := $(BUILD)/kedougou_trf/reports/census
census_run = CENSUS_DB=$(BUILD)/kedougou_trf/final.odb CENSUS_SYNTH=$(BUILD)/kedougou_trf/synth.v \
  CENSUS_LEFS='$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_kedougou_trf)' CENSUS_OUT=$(1) CENSUS_GROUPS_OUT=$(2) \
  CENSUS_DROP=$(3) $(PNR) -log $(CENSUS)/$(4).log scripts/cell_census.tcl > $(CENSUS)/$(4).txt 2>&1

.PHONY: census census-selftest
$(CENSUS)/census.tsv: $(BUILD)/kedougou_trf/final.odb $(BUILD)/kedougou_trf/synth.v scripts/cell_census.tcl
	@mkdir -p $(@D)
	@$(call census_run,$@.new,$(CENSUS)/groups.tsv.new,,census) || { tail -20 $(CENSUS)/census.txt; exit 1; }
	@mv $(CENSUS)/groups.tsv.new $(CENSUS)/groups.tsv
	@mv $@.new $@

census: $(CENSUS)/census.tsv
	@grep -B 2 -A 30 "^kind" $(CENSUS)/census.txt | head -40
	@grep -B 1 -A 10 "^group" $(CENSUS)/census.txt

census-selftest: $(CENSUS)/census.tsv
	@if $(call census_run,$(CENSUS)/selftest.tsv,$(CENSUS)/selftest_groups.tsv,hold,selftest); then \
	  echo "the census passed without the hold buffers' rule"; exit 1; fi
	@grep -m 1 "cells of no kind: .*holdN" $(CENSUS)/selftest.txt \
	  || { echo "$(CENSUS)/selftest.txt: failed without hold buffers of no kind"; tail -5 $(CENSUS)/selftest.txt; exit 1; }
	@if $(call census_run,$(CENSUS)/selftest_map.tsv,$(CENSUS)/selftest_map_groups.tsv,partition_map,selftest_map); then \
	  echo "the census passed without the group rule of the partitions' map pins"; exit 1; fi
	@grep -m 1 "meet no group rule: .*u_quadrantN/map_data" $(CENSUS)/selftest_map.txt \
	  || { echo "$(CENSUS)/selftest_map.txt: failed without unmatched map pins"; tail -5 $(CENSUS)/selftest_map.txt; exit 1; }
	@! grep -H "cells of no kind" $(CENSUS)/selftest_map.txt
	@echo "census self-test: the missing kind and the missing group rule were both found"
