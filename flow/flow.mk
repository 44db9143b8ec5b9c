BUILD ?= build
LEVELS := trf_quadrant kedougou_trf
STAGES := floorplan place cts groute droute eco final

# The stage whose routed design the finish stage takes, the ECO's where a
# level runs one
ROUTED_trf_quadrant := eco
ROUTED_kedougou_trf := eco

# KIT
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
KIT := $(PDK_ROOT)/sky130A
CELL_LIBS := $(KIT)/libs.ref/sky130_fd_sc_hd/lib
LIB_SLOW := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL := $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST := $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds
KLAYOUT_TECH := $(PLATFORM)/sky130hd.lyt
SET_RC := $(PLATFORM)/setRC.tcl
RCX_RULES := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A
RCX_SLOW := $(RCX_RULES).max.calibre
RCX_TYPICAL := $(RCX_RULES).nom.calibre
RCX_FAST := $(RCX_RULES).min.calibre
PYTHON ?= $(or $(PYTHON_EXE),python3)

# ROAD MEMORY
# The flow reads copies of the memory's views: the Liberty without the
# 0.04 ns slew limit of its address and mask pins and with an arc from the
# rising edge beside each read-data arc, and the LEF with a gate area on its
# inputs for antenna repair. The rising arc of dout1 has the word's return
# to zero after the rising edge, 1.80 ns at ff in the memory's period bench
# (4.02 at ss), so that hold repair does not delay the capture's data by
# what the read needs for setup. That of dout0 is zero.
SRAM_RELEASE := 1.80
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(KIT)/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(BUILD)/sram
SRAM_LIB := $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(SRAM_VIEWS)/$(SRAM).lef
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds

$(SRAM_LIB) $(SRAM_LEF) &: flow/common/sram_views.py $(SRAM_KIT)/lib/$(notdir $(SRAM_LIB)) $(SRAM_KIT)/lef/$(SRAM).lef \
  flow/flow.mk
	$(PYTHON) flow/common/sram_views.py --lib $(SRAM_KIT)/lib/$(notdir $(SRAM_LIB)) \
	  --lef $(SRAM_KIT)/lef/$(SRAM).lef --release dout1=$(SRAM_RELEASE) --out $(SRAM_VIEWS)

# CHARACTERIZED MEMORY VIEWS
# The memory is timed on its own views at ss, tt and ff (SRAM_VIEW=kit
# times it on the kit's typical view instead, as release 1.2 did),
# written by char/sram_liberty.py from the characterization's record in
# char/measured. make sram-char-record copies that record from the benches'
# results in build/char (char/char.mk), which take hours of simulation and
# run outside the flow.
SRAM_VIEW ?= char
SRAM_CHAR_VIEWS := $(SRAM_VIEWS)/char
SRAM_CHAR_LIBS := $(foreach corner,ss tt ff,$(SRAM_CHAR_VIEWS)/$(SRAM)_$(corner).lib)
SRAM_RECORD := $(sort $(wildcard char/measured/*/measured.json))

$(SRAM_CHAR_LIBS) &: char/sram_liberty.py char/sram_netlist.py char/sram_decks.py $(SRAM_RECORD)
	ROUTER_TIMER=$(firstword $(PNR)) $(PYTHON) char/sram_liberty.py --char char/measured --out $(SRAM_CHAR_VIEWS)

ifeq ($(SRAM_VIEW),char)
SRAM_LIB_SLOW := $(SRAM_CHAR_VIEWS)/$(SRAM)_ss.lib
SRAM_LIB_TYPICAL := $(SRAM_CHAR_VIEWS)/$(SRAM)_tt.lib
SRAM_LIB_FAST := $(SRAM_CHAR_VIEWS)/$(SRAM)_ff.lib
else
SRAM_LIB_SLOW := $(SRAM_LIB)
SRAM_LIB_TYPICAL := $(SRAM_LIB)
SRAM_LIB_FAST := $(SRAM_LIB)
endif

# CELLS
# The kit's probe and low-power cells are never used. Synthesis also leaves
# out flops without a plain scan twin, latches, clock, delay and scan
# cells, which the layout adds where it needs them. clkdlybuf4s50_1 and
# clkdlybuf4s25_1 serve only the memories' clock shapers: simulations give
# those two cells their delays (tb/clock_cells.v), so anywhere else they
# would skew a clock or slow a path that every other cell passes at once.
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf* \
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
SYNTH_DONT_USE := $(DONT_USE) sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdl* sky130_fd_sc_hd__clk* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__df*bp_* sky130_fd_sc_hd__dfbbn_*

# LEVELS
design_json = $(if $(filter kedougou_trf,$(1)),design.json,designs/$(1).json)
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)))

RTL_trf_quadrant = $(call design_files,trf_quadrant)
SDC_trf_quadrant := constraints/trf_quadrant.sdc
VIEW_SDC_trf_quadrant := constraints/trf_quadrant_views.sdc
CLOCKS_trf_quadrant := clk
BLACKBOXES_trf_quadrant :=
MACRO_LIBS_SLOW_trf_quadrant :=
MACRO_LIBS_TYPICAL_trf_quadrant :=
MACRO_LIBS_FAST_trf_quadrant :=
MACRO_LEFS_trf_quadrant :=
MACRO_GDS_trf_quadrant :=

# The top's floorplan takes every coordinate from a plan script in
# scripts/, which reads the package and the views. The release's outline is
# the banks' plan. TOP_PLAN names another one for a candidate outline built
# in a folder of its own (BUILD=...): floorplan_budget.py is release 1.0's.
TOP_PLAN ?= floorplan_bank.py
FLOORPLAN_INPUTS_kedougou_trf := scripts/floorplan_budget.py rtl/trf_pkg.sv $(addprefix scripts/,$(TOP_PLAN))

# The partitions are black boxes at the top, timed by their views. The
# layout reads a copy of the partition's LEF whose input gate areas count
# from every layer, as the merged layout is judged, so that antennas at its
# inputs are repaired at the top.
PART := $(BUILD)/trf_quadrant
PART_LEF := $(BUILD)/top_views/trf_quadrant.lef

$(PART_LEF): flow/common/block_lef.py $(PART)/trf_quadrant.lef
	$(PYTHON) flow/common/block_lef.py --lef $(PART)/trf_quadrant.lef --out $@

# The top reads copies of the partition's timing views whose input setup
# arcs ask for no less than the port budgets, so that the top meets the
# budgets that the partition was closed to, not only its real paths.
$(BUILD)/top_views/trf_quadrant_%.lib: flow/common/view_budgets.py $(PART)/trf_quadrant_%.lib $(SDC_trf_quadrant)
	@mkdir -p $(@D)
	$(PYTHON) flow/common/view_budgets.py --lib $(PART)/trf_quadrant_$*.lib --sdc $(SDC_trf_quadrant) --out $@
RTL_kedougou_trf = $(call design_files,kedougou_trf)
SDC_kedougou_trf := constraints/kedougou_trf.sdc
VIEW_SDC_kedougou_trf := constraints/kedougou_trf.sdc
CLOCKS_kedougou_trf := clk cfg_clk
BLACKBOXES_kedougou_trf := trf_quadrant
MACRO_LIBS_SLOW_kedougou_trf := $(SRAM_LIB_SLOW) $(BUILD)/top_views/trf_quadrant_ss.lib
MACRO_LIBS_TYPICAL_kedougou_trf := $(SRAM_LIB_TYPICAL) $(BUILD)/top_views/trf_quadrant_tt.lib
MACRO_LIBS_FAST_kedougou_trf := $(SRAM_LIB_FAST) $(BUILD)/top_views/trf_quadrant_ff.lib
MACRO_LEFS_kedougou_trf := $(SRAM_LEF) $(PART_LEF)
MACRO_GDS_kedougou_trf := $(SRAM_GDS) $(PART)/final.gds

# Synthesis reads the partition's view, so the top waits for it. Taking the
# view only where it already existed made a second make run synthesize the
# top again.
synth_macro_libs = $(MACRO_LIBS_SLOW_$(1))

synth_env = SYNTH_TOP=$(1) SYNTH_RTL='$(RTL_$(1))' SYNTH_SDC=$(SDC_$(1)) \
  SYNTH_CELL_LIB=$(LIB_SLOW) SYNTH_MACRO_LIBS='$(call synth_macro_libs,$(1))' \
  SYNTH_LEF='$(TECH_LEF) $(CELL_LEF)' SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)'

flow_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_COMMON=flow/common \
  FLOW_SDC=$(SDC_$(1)) FLOW_VIEW_SDC=$(VIEW_SDC_$(1)) FLOW_CORNERS='slow fast' \
  FLOW_LIB_SLOW=$(LIB_SLOW) FLOW_LIB_TYPICAL=$(LIB_TYPICAL) FLOW_LIB_FAST=$(LIB_FAST) \
  FLOW_MACRO_LIBS_SLOW='$(MACRO_LIBS_SLOW_$(1))' FLOW_MACRO_LIBS_TYPICAL='$(MACRO_LIBS_TYPICAL_$(1))' \
  FLOW_MACRO_LIBS_FAST='$(MACRO_LIBS_FAST_$(1))' \
  FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEF=$(CELL_LEF) FLOW_MACRO_LEFS='$(MACRO_LEFS_$(1))' \
  FLOW_SET_RC=$(SET_RC) FLOW_DONT_USE='$(DONT_USE)' \
  FLOW_RCX_SLOW=$(RCX_SLOW) FLOW_RCX_TYPICAL=$(RCX_TYPICAL) FLOW_RCX_FAST=$(RCX_FAST)$(if $(and $(TOP_PLAN),$(filter kedougou_trf,$(1))), FLOW_TOP_PLAN=$(TOP_PLAN))

# STAMPS
# A stage is rebuilt when its inputs change in content, not in date. Its
# stamp holds a hash of the inputs and of the settings' text, and is
# rewritten only when that hash differs (stamp FILE, INPUTS, SETTINGS).
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(sort $(2)) | cut -d' ' -f1; printf '%s\n' '$(subst ','\'',$(3))'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
.SECONDARY: $(foreach level,$(LEVELS),$(foreach corner,ss tt ff,$(BUILD)/$(level)/$(level)_$(corner).lib.sum))
FORCE:

stage_common = flow/common/setup.tcl flow/$(1)/settings.tcl

# level, stage: the stage's own scripts beside the common ones
stage_scripts = $(stage_common) $(wildcard flow/$(1)/$(2).tcl) \
  $(if $(wildcard flow/$(1)/$(2).tcl),,flow/common/$(2).tcl) $(STAGE_SOURCES_$(1)_$(2))

# Files that a level's stage sources beside its own script
STAGE_SOURCES_kedougou_trf_floorplan := flow/kedougou_trf/memory_clocks.tcl flow/kedougou_trf/waypoints.tcl
STAGE_SOURCES_kedougou_trf_cts := flow/kedougou_trf/clock_branches.tcl flow/kedougou_trf/memory_clocks.tcl
STAGE_SOURCES_kedougou_trf_eco := flow/kedougou_trf/clock_branches.tcl flow/kedougou_trf/memory_clocks.tcl

define level_rules
$(BUILD)/$(1)/synth.sum: $(RTL_$(1)) tools/synth.tcl $(SDC_$(1)) $$(call synth_macro_libs,$(1)) FORCE
	$$(call stamp,$$@,$$(RTL_$(1)) tools/synth.tcl $(SDC_$(1)) $$(call synth_macro_libs,$(1)),$$(call synth_env,$(1)) $$(SYNTH_EFFORT))

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.v $(MACRO_LEFS_$(1)) FORCE
	$$(call stamp,$$@,$$< $(SDC_$(1)) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_SLOW_$(1)) $(MACRO_LIBS_FAST_$(1)) \
	  $$(call stage_scripts,$(1),floorplan) $(wildcard flow/$(1)/pins.tcl flow/$(1)/pdn.tcl) \
	  flow/common/scan_swap.tcl $(FLOORPLAN_INPUTS_$(1)),$$(call flow_env,$(1)))

# The plan also sets the placement density, which the floorplan's database
# does not hold.
$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call stamp,$$@,$$< $(SDC_$(1)) $$(call stage_scripts,$(1),place) flow/common/scan_stitch.tcl \
	  $(FLOORPLAN_INPUTS_$(1)),$$(call flow_env,$(1)))

$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/place.odb FORCE
	$$(call stamp,$$@,$$< $(SDC_$(1)) $$(call stage_scripts,$(1),cts),$$(call flow_env,$(1)))

$(BUILD)/$(1)/groute.sum: $(BUILD)/$(1)/cts.odb FORCE
	$$(call stamp,$$@,$$< $(SDC_$(1)) $$(call stage_scripts,$(1),groute),$$(call flow_env,$(1)))

$(BUILD)/$(1)/droute.sum: $(BUILD)/$(1)/groute.odb FORCE
	$$(call stamp,$$@,$$< $(SDC_$(1)) $$(call stage_scripts,$(1),droute),$$(call flow_env,$(1)))

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/droute.odb FORCE
	$$(call stamp,$$@,$$< $(SDC_$(1)) $$(call stage_scripts,$(1),eco),$$(call flow_env,$(1)))

$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/$(ROUTED_$(1)).odb FORCE
	$$(call stamp,$$@,$$< $(SDC_$(1)) $$(call stage_scripts,$(1),finish),$$(call flow_env,$(1)))

$(BUILD)/$(1)/final.odb: export FLOW_ROUTED := $(ROUTED_$(1))

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/final.odb

# GDS
$(BUILD)/$(1)/final.gds.sum: $(BUILD)/$(1)/final.def $(MACRO_GDS_$(1)) FORCE
	$$(call stamp,$$@,$$< flow/common/gds_merge.py $(MACRO_GDS_$(1)) $(MACRO_LEFS_$(1)),)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.gds.sum
	$(PYTHON) flow/common/gds_merge.py --def $(BUILD)/$(1)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$(1))) \
	  --gds $(abspath $(CELL_GDS) $(MACRO_GDS_$(1))) --top $(1) --out $$@

# TIMING VIEWS
$(BUILD)/$(1)/$(1)_%.lib.sum: $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp,$$@,$$< $(VIEW_SDC_$(1)) $(SDC_$(1)) flow/common/timing_view.tcl $(stage_common),$$(call flow_env,$(1)) $$*)

.PHONY: $(1) $(1)-synth $(1)-equiv $(1)-equiv-final $(1)-gds $(1)-views $(addprefix $(1)-,$(filter-out final,$(STAGES))) $(1)-finish
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-equiv: $(BUILD)/$(1)/equiv.log
$(1)-equiv-final: $(BUILD)/$(1)/equiv_final.log
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-groute: $(BUILD)/$(1)/groute.odb
$(1)-droute: $(BUILD)/$(1)/droute.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-finish: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-views: $(BUILD)/$(1)/$(1).lef $(addprefix $(BUILD)/$(1)/$(1)_,ss.lib tt.lib ff.lib)
$(1): $(1)-gds $(1)-views
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top's layout needs the memory's run-time views and the partition's.
$(BUILD)/kedougou_trf/floorplan.sum: $(SRAM_LIB) $(SRAM_LEF) $(sort $(SRAM_LIB_SLOW) $(SRAM_LIB_TYPICAL) $(SRAM_LIB_FAST)) \
  $(PART_LEF) $(addprefix $(BUILD)/top_views/trf_quadrant_,ss.lib tt.lib ff.lib)

.PHONY: sram-views
sram-views: $(SRAM_LIB) $(SRAM_LEF) $(sort $(SRAM_LIB_SLOW) $(SRAM_LIB_TYPICAL) $(SRAM_LIB_FAST))

# AUDIT
# build/LEVEL/reports/STAGE.audit: what CI holds every stage to, besides
# its slack (flow/common/audit.tcl, scripts/flow_gate.py)
$(BUILD)/%.audit: FORCE
	$(call flow_env,$(call level_of,$*)) FLOW_AUDIT_STAGE=$(notdir $*) \
	  $(PNR) -log $(BUILD)/$(call level_of,$*)/logs/audit_$(notdir $*).log flow/common/audit.tcl \
	  > /dev/null 2>&1 || { tail -30 $(BUILD)/$(call level_of,$*)/logs/audit_$(notdir $*).log; exit 1; }
	@mv $(BUILD)/$(call level_of,$*)/reports/$(notdir $*).audit $@

# FLAT TIMING
# build/flat/MODE_CORNER.rpt: the assembly timed flat, each mode and corner
# in a session of its own (flow/common/flat_timing.tcl)
FLAT := $(BUILD)/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

$(FLAT)/%.rpt: $(BUILD)/kedougou_trf/final.odb $(PART)/final.odb flow/common/flat_timing.tcl flow/common/flat_load.tcl $(SDC_kedougou_trf) \
  $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST)
	@mkdir -p $(FLAT)
	$(call flow_env,kedougou_trf) FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_TOP_BUILD=$(BUILD)/kedougou_trf FLAT_PART_BUILD=$(PART) FLAT_OUT=$@ \
	  FLAT_SRAM_LIB=$(if $(filter %_fast,$*),$(SRAM_LIB_FAST),$(SRAM_LIB_SLOW)) \
	  $(PNR) -log $(FLAT)/$*.log flow/common/flat_timing.tcl > /dev/null 2>&1 || { tail -30 $(FLAT)/$*.log; exit 1; }
	@cat $@

.PHONY: flat-timing flat-timing-selftest flat-budgets flat-budgets-selftest
flat-timing: $(addprefix $(FLAT)/,$(addsuffix .rpt,$(FLAT_RUNS)))

# A hold uncertainty of 1 ns at ff must fail the run on negative hold.
flat-timing-selftest: $(BUILD)/kedougou_trf/final.odb $(PART)/final.odb flow/common/flat_timing.tcl flow/common/flat_load.tcl
	@mkdir -p $(FLAT)/fault
	@echo 'set_clock_uncertainty -hold 1.0 [get_clocks clk]' > $(FLAT)/fault/hold.sdc
	@if $(call flow_env,kedougou_trf) FLAT_MODE=func FLAT_CORNER=fast \
	  FLAT_TOP_BUILD=$(BUILD)/kedougou_trf FLAT_PART_BUILD=$(PART) FLAT_SRAM_LIB=$(SRAM_LIB_FAST) \
	  FLAT_OUT=$(FLAT)/fault/func_fast.rpt FLAT_EXTRA_SDC=$(FLAT)/fault/hold.sdc \
	  $(PNR) -log $(FLAT)/fault/func_fast.log flow/common/flat_timing.tcl > /dev/null 2>&1; then \
	  echo "flat timing passed with 1 ns of hold uncertainty"; exit 1; fi
	@grep "flat func fast: setup .*, hold -" $(FLAT)/fault/func_fast.log

# The partition's budgets of the version in force must hold in every context.
BUDGET_VERSION = $(shell sed -n 's/^set budget_version \([0-9]*\)$$/\1/p' $(SDC_trf_quadrant))

flat-budgets: flat-timing
	$(PYTHON) scripts/flat_budgets.py --flat $(FLAT) --sdc $(SDC_trf_quadrant) --version $(BUDGET_VERSION)

# The first version does not hold on this layout, so the check must fail.
flat-budgets-selftest: flat-timing
	@if $(PYTHON) scripts/flat_budgets.py --flat $(FLAT) --sdc $(SDC_trf_quadrant) --version 1 \
	  > $(FLAT)/budgets_selftest.txt; then echo "the first budget version passed"; exit 1; fi
	@grep "^MISS\|^BUDGETS FAIL" $(FLAT)/budgets_selftest.txt

# MEMORY READ-DATA HOLD
# build/kedougou_trf/sram_hold_CORNER.rpt: hold of the memories' read data
# counted from the rising edge (flow/common/sram_hold.tcl), on the kit's view
# by the release time below, on the characterized views by their own arcs
SRAM_HOLD_STAGE ?= final

$(BUILD)/kedougou_trf/sram_hold_%.rpt: $(BUILD)/kedougou_trf/$(SRAM_HOLD_STAGE).odb flow/common/sram_hold.tcl
	$(call flow_env,kedougou_trf) FLOW_CHECK_STAGE=$(SRAM_HOLD_STAGE) FLOW_CHECK_CORNER=$* FLOW_CHECK_OUT=$@ \
	  FLOW_CHECK_SRAM_LIB=$(if $(filter char,$(SRAM_VIEW)),,$(SRAM_KIT)/lib/$(notdir $(SRAM_LIB))) FLOW_CHECK_RELEASE=$(SRAM_RELEASE) \
	  $(PNR) -log $(BUILD)/kedougou_trf/logs/sram_hold_$*.log flow/common/sram_hold.tcl \
	  > /dev/null 2>&1 || { tail -30 $(BUILD)/kedougou_trf/logs/sram_hold_$*.log; exit 1; }
	@cat $@
	@! grep -q "^miss\|^error" $@

.PHONY: sram-hold
sram-hold: $(BUILD)/kedougou_trf/sram_hold_fast.rpt $(BUILD)/kedougou_trf/sram_hold_slow.rpt

# MEMORY CLOCK EDGES
# build/kedougou_trf/memory_clock_edges_CORNER.rpt: the edges of the
# memories' port clocks as the timer propagates them, against those that
# clk makes through the routed cells, at every memory clock pin, one corner
# in each session (flow/kedougou_trf/memory_clock_edges.tcl). A run that
# fails leaves its report as NAME.rpt.run.
EDGES_INPUTS = $(BUILD)/kedougou_trf/final.odb flow/kedougou_trf/memory_clock_edges.tcl \
  flow/kedougou_trf/memory_clocks.tcl $(SDC_kedougou_trf) $(MACRO_LIBS_SLOW_kedougou_trf)
EDGES_PINS := 24

# corner, constraint file, report, log
edges_run = $(call flow_env,kedougou_trf) FLOW_SDC=$(2) EDGES_CORNER=$(1) EDGES_OUT=$(3) \
  $(PNR) -log $(4) flow/kedougou_trf/memory_clock_edges.tcl > /dev/null 2>&1

$(BUILD)/kedougou_trf/memory_clock_edges_%.rpt: $(EDGES_INPUTS)
	@rm -f $@ $@.run
	@$(call edges_run,$*,$(SDC_kedougou_trf),$@.run,$(BUILD)/kedougou_trf/logs/memory_clock_edges_$*.log); \
	  status=$$?; if [ -f $@.run ]; then cat $@.run; else tail -30 $(BUILD)/kedougou_trf/logs/memory_clock_edges_$*.log; fi; \
	  [ $$status -eq 0 ] && tail -1 $@.run | grep -q "^PASS $(EDGES_PINS) memory clock pins at $*$$"
	@mv $@.run $@

.PHONY: memory-clock-edges memory-clock-edges-selftest
memory-clock-edges: $(addprefix $(BUILD)/kedougou_trf/memory_clock_edges_,slow.rpt typical.rpt fast.rpt)

# SELF-TEST
# The shaped clocks' fall moved 0.5 ns late, and taken from the falling
# edge of clk, must each fail the check on every clk1 pin.
EDGES_FAULT := $(BUILD)/kedougou_trf/edges_fault

memory-clock-edges-selftest: $(EDGES_INPUTS)
	@mkdir -p $(EDGES_FAULT)
	@for fault in shift edges; do \
	  case $$fault in \
	    shift) edit='s/-edge_shift {0 0.001 0}/-edge_shift {0 0.5 0}/' ;; \
	    edges) edit='s/-edges {1 1 3}/-edges {1 2 3}/' ;; \
	  esac; \
	  sed "$$edit" $(SDC_kedougou_trf) > $(EDGES_FAULT)/$$fault.sdc; \
	  if cmp -s $(SDC_kedougou_trf) $(EDGES_FAULT)/$$fault.sdc; then \
	    echo "$(EDGES_FAULT)/$$fault.sdc: the fault did not change the constraints"; exit 1; fi; \
	  rm -f $(EDGES_FAULT)/$$fault.rpt; \
	  if $(call edges_run,slow,$(EDGES_FAULT)/$$fault.sdc,$(EDGES_FAULT)/$$fault.rpt,$(EDGES_FAULT)/$$fault.log); then \
	    echo "$(EDGES_FAULT)/$$fault.rpt: passed with the $$fault fault"; exit 1; fi; \
	  test -f $(EDGES_FAULT)/$$fault.rpt || { tail -30 $(EDGES_FAULT)/$$fault.log; exit 1; }; \
	  misses=$$(grep -c "/clk1 .* miss$$" $(EDGES_FAULT)/$$fault.rpt); \
	  [ "$$misses" -eq $$(($(EDGES_PINS) / 2)) ] || { echo "$(EDGES_FAULT)/$$fault.rpt: $$misses of $$(($(EDGES_PINS) / 2)) clk1 pins missed"; exit 1; }; \
	  tail -1 $(EDGES_FAULT)/$$fault.rpt | grep -q "^FAIL" || { echo "$(EDGES_FAULT)/$$fault.rpt: no verdict"; exit 1; }; \
	  echo "memory clock edges self-test: the $$fault fault failed $$misses clk1 pins"; \
	done
