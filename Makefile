BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include flow/port_clocks.mk
include flow/clock_slew.mk
include flow/handoff.mk
include scripts/checks.mk
include char/char.mk

.DEFAULT_GOAL := all
.PHONY: all ci bench model-check mutants early checks corridors gate signoff pictures handoff clean

# Where each level's flow stops in CI until it reaches detailed routing, and
# the stages that the gate holds to their faults
CI_STAGE_trf_quadrant ?= finish
CI_STAGE_kedougou_trf ?= finish
GATE_trf_quadrant ?= eco final
GATE_kedougou_trf ?= eco final

all: trf_quadrant kedougou_trf

# REFERENCE MODEL
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# BENCH AND COVERAGE
# The bench on the RTL at both levels, with the line and branch coverage of its
# runs; the partition is tested where it stands.
bench:
	$(SIGNOFF) run signoff/trf_quadrant.toml --only lock,design,bench,coverage --out $(BUILD)/ci/bench_trf_quadrant
	$(SIGNOFF) run signoff/kedougou_trf.toml --only lock,design,bench,coverage --out $(BUILD)/ci/bench_kedougou_trf

mutants:
	$(SIGNOFF) run signoff/kedougou_trf.toml --only mutants --out $(BUILD)/ci/mutants_kedougou_trf

# EARLY CONSTRAINT CHECKS on each level's placed layout
early: trf_quadrant-place kedougou_trf-place
	$(SIGNOFF) run signoff/trf_quadrant.toml --early $(BUILD)/trf_quadrant/place.def --out $(BUILD)/ci/early_trf_quadrant
	$(SIGNOFF) run signoff/kedougou_trf.toml --early $(BUILD)/kedougou_trf/place.def --out $(BUILD)/ci/early_kedougou_trf

# FLOORPLAN AND SCAN TARGETS
checks: trf_quadrant-$(CI_STAGE_trf_quadrant) kedougou_trf-floorplan corridors
	$(PYTHON) scripts/check_partition.py --def $(BUILD)/trf_quadrant/final.def \
	  --floorplan $(BUILD)/trf_quadrant/reports/floorplan.rpt --chains $(BUILD)/trf_quadrant/reports/scan_chains.txt
	$(PYTHON) scripts/$(or $(TOP_PLAN),floorplan_budget.py) --def $(BUILD)/kedougou_trf/floorplan.def --pending signoff/pending

# FLOW GATE: negative slack, router DRC, unconstrained endpoints, illegal
# macros, unconnected supplies and unrouted nets, unless signoff/pending
# lists them
gate: trf_quadrant-$(CI_STAGE_trf_quadrant) kedougou_trf-$(CI_STAGE_kedougou_trf) \
  $(foreach stage,$(GATE_trf_quadrant),$(BUILD)/trf_quadrant/$(stage).audit) \
  $(foreach stage,$(GATE_kedougou_trf),$(BUILD)/kedougou_trf/$(stage).audit)
	$(PYTHON) scripts/flow_gate.py trf_quadrant $(GATE_trf_quadrant)
	$(PYTHON) scripts/flow_gate.py kedougou_trf $(GATE_kedougou_trf)

ci: model-check bench mutants trf_quadrant-$(CI_STAGE_trf_quadrant) kedougou_trf-$(CI_STAGE_kedougou_trf) early checks gate \
  trf_quadrant-equiv-final kedougou_trf-equiv-final sram-views-recorded

# SIGN-OFF of every level, partition first, and of the memory's views.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv instead
# of comparing them. The clock arrivals and the cell census are records for
# the documents. The views' configuration ends on its listed tool items
# after half an hour, so it is a prerequisite that make -j2 runs beside the
# builds.
signoff: signoff-views all checks scan-shift xcheck scan-shift-selftest xcheck-selftest flat-timing-selftest \
  flat-budgets flat-budgets-selftest sram-hold port-clocks port-clocks-selftest clock-arrivals census \
  census-selftest clock-slew clock-slew-selftest memory-clock-edges memory-clock-edges-selftest
	$(SIGNOFF) run signoff/trf_quadrant.toml $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/kedougou_trf.toml $(SIGNOFF_ARGS)

.PHONY: signoff-views
signoff-views: sram-views-recorded
	$(SIGNOFF) run signoff/sram_views.toml $(SIGNOFF_ARGS)

# LAYOUT PICTURES in doc/images, which are committed as this rule makes them.
# The partition's met4 pins are its supply straps. The top's blocks and notch
# are found by name and blockage in its DEF.
pictures: trf_quadrant-gds kedougou_trf-gds
	$(PYTHON) scripts/layout_picture.py $(PART)/final.gds --straps 71/16 --out doc/images/trf_quadrant.png --width 600
	$(PYTHON) scripts/layout_picture.py $(BUILD)/kedougou_trf/final.gds --def $(BUILD)/kedougou_trf/final.def \
	  --outline 'u_quadrant[0-3]' 'u_road_ram_q[0-3]_l[0-2]' --notch --out doc/images/kedougou_trf.png --width 800

clean:
	rm -rf $(BUILD)/trf_quadrant $(BUILD)/kedougou_trf $(BUILD)/sram $(BUILD)/ci $(BUILD)/checks

