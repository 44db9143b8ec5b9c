# HAND-OFF
# build/handoff: the views that go to the integrator, each made from a
# level's routed database, with MANIFEST.txt. The manifest is written only
# when every view is there and holds what its kind must hold, and make stops
# otherwise (scripts/handoff.py). Scratch files go to build/handoff_work.
#
# The views follow the layouts' final files, so make remakes a stale layout
# first. To hand off the layouts as they stand, without a stage run, give
# make those files as old: make handoff $(make -s handoff-layouts).
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_TOP := $(BUILD)/kedougou_trf
STA ?= sta

HANDOFF_LAYOUTS := $(foreach level,$(PART) $(HANDOFF_TOP),$(level)/final.odb $(level)/final.v $(level)/final.gds \
  $(level)/reports/scan_chains.txt) $(PART)/trf_quadrant.lef $(addprefix $(PART)/trf_quadrant_,ss.lib tt.lib ff.lib) \
  $(HANDOFF_TOP)/kedougou_trf.lef $(HANDOFF_TOP)/final.def $(SRAM_LIB) $(SRAM_LIB_SLOW) $(SRAM_LIB_TYPICAL) $(SRAM_LIB_FAST)

.PHONY: handoff-layouts
handoff-layouts:
	@echo $(addprefix -o ,$(HANDOFF_LAYOUTS))

# view below build/handoff, what it is made from
HANDOFF_VIEWS :=
HANDOFF_MANIFEST :=
handoff_view = $(eval HANDOFF_VIEWS += $(HANDOFF)/$(1))$(eval HANDOFF_MANIFEST += '$(1)=$(2)')

# A failed copy must not leave a file that make takes as made.
handoff_copy = @mkdir -p $(@D) && cp $(1) $@ || { rm -f $@; exit 1; }

# LAYOUT, NETLIST, PARASITICS AND SCAN ORDER OF EACH LEVEL
# The flow's SPEF at maximum and minimum RC are copied. No stage writes one
# at nominal RC, so it is extracted here from the final database.
# The place stage stitches the scan chains and writes their order. The
# report is taken with the final database, which follows it.
define handoff_level
$(call handoff_view,$(1)/$(1).v,$(2)/final.v)
$(call handoff_view,$(1)/$(1)_max.spef,$(2)/final_slow.spef)
$(call handoff_view,$(1)/$(1)_nom.spef,$(2)/final.odb extracted at nominal RC)
$(call handoff_view,$(1)/$(1)_min.spef,$(2)/final_fast.spef)
$(call handoff_view,$(1)/$(1)_scan_chains.txt,$(2)/reports/scan_chains.txt)

$(HANDOFF)/$(1)/$(1).v: $(2)/final.v
	$$(call handoff_copy,$$<)

$(2)/reports/scan_chains.txt: $(2)/final.odb

$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $(2)/reports/scan_chains.txt
	$$(call handoff_copy,$$<)

$(HANDOFF)/$(1)/$(1)_max.spef: $(2)/final_slow.spef
	$$(call handoff_copy,$$<)

$(HANDOFF)/$(1)/$(1)_min.spef: $(2)/final_fast.spef
	$$(call handoff_copy,$$<)

$(HANDOFF)/$(1)/$(1)_nom.spef: $(2)/final.odb flow/common/handoff.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	$$(call flow_env,$(1)) HANDOFF_STEP=spef HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/$(1)_nom.spef \
	  $$(PNR) -log $(HANDOFF_WORK)/$(1)/nom_spef.log flow/common/handoff.tcl \
	  > /dev/null 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)/nom_spef.log; exit 1; }
	mv $(HANDOFF_WORK)/$(1)/$(1)_nom.spef $$@
endef

$(eval $(call handoff_level,trf_quadrant,$(PART)))
$(eval $(call handoff_level,kedougou_trf,$(HANDOFF_TOP)))

# PARTITION ABSTRACT AND TIMING VIEWS
# The partition's own views from its extracted layout, each corner written
# in a session of its own, not the copies in build/top_views whose input
# setup arcs the top raises to the budgets.
$(call handoff_view,trf_quadrant/trf_quadrant.gds,$(PART)/final.gds)
$(call handoff_view,trf_quadrant/trf_quadrant.lef,$(PART)/trf_quadrant.lef)

$(HANDOFF)/trf_quadrant/trf_quadrant.gds: $(PART)/final.gds
	$(call handoff_copy,$<)

$(HANDOFF)/trf_quadrant/trf_quadrant.lef: $(PART)/trf_quadrant.lef
	$(call handoff_copy,$<)

define handoff_timing_view
$(call handoff_view,trf_quadrant/trf_quadrant_$(1).lib,$(PART)/trf_quadrant_$(1).lib)

$(HANDOFF)/trf_quadrant/trf_quadrant_$(1).lib: $(PART)/trf_quadrant_$(1).lib
	$$(call handoff_copy,$$<)
endef

$(foreach corner,ss tt ff,$(eval $(call handoff_timing_view,$(corner))))

# ROAD MEMORY TIMING VIEWS
# The memory's views at ss, tt and ff on the design's port clocks, which
# the top is timed on, beside the kit's layout and abstract of it.
define handoff_memory_view
$(call handoff_view,kedougou_trf/$(SRAM)_$(1).lib,$(2))

$(HANDOFF)/kedougou_trf/$(SRAM)_$(1).lib: $(2)
	$$(call handoff_copy,$$<)
endef

$(eval $(call handoff_memory_view,ss,$(SRAM_LIB_SLOW)))
$(eval $(call handoff_memory_view,tt,$(SRAM_LIB_TYPICAL)))
$(eval $(call handoff_memory_view,ff,$(SRAM_LIB_FAST)))

# ASSEMBLED LAYOUT
# The top's GDS already holds the partitions' and the memories' drawn
# layouts. The copy is made only once each macro is seen there as drawn.
HANDOFF_MACROS := trf_quadrant=$(PART)/final.gds $(SRAM)=$(SRAM_GDS)

$(call handoff_view,kedougou_trf/kedougou_trf.gds,$(HANDOFF_TOP)/final.gds with the macros checked)

$(HANDOFF)/kedougou_trf/kedougou_trf.gds: $(HANDOFF_TOP)/final.gds $(PART)/final.gds scripts/handoff.py
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/handoff.py gds --gds $< --top kedougou_trf $(addprefix --macro ,$(HANDOFF_MACROS)) \
	  > $(HANDOFF_WORK)/kedougou_trf_gds.txt || { cat $(HANDOFF_WORK)/kedougou_trf_gds.txt; exit 1; }
	$(call handoff_copy,$<)

# TOP ABSTRACT
# The finish stage's abstract obstructs the whole box. The hand-off's copy
# has every obstruction cut back to outside the notch, found in the DEF as
# the hard placement blockage at the die's northeast corner, so that the
# chip can place the link serializer there. The top's own wiring keeps off
# the notch only from 1 um inside its inner edges (the rail along its south
# edge, strap vias), so that strip stays obstructed.
HANDOFF_TOP_LEF := $(HANDOFF_WORK)/kedougou_trf.lef
NOTCH_EDGE := 1.0

$(call handoff_view,kedougou_trf/kedougou_trf.lef,$(HANDOFF_TOP)/kedougou_trf.lef with the notch open in $(HANDOFF_TOP)/final.def)

$(HANDOFF)/kedougou_trf/kedougou_trf.lef: $(HANDOFF_TOP)/kedougou_trf.lef $(HANDOFF_TOP)/final.def \
  scripts/notch_lef.py scripts/handoff.py
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/notch_lef.py --lef $< --def $(HANDOFF_TOP)/final.def --edge $(NOTCH_EDGE) --out $(HANDOFF_TOP_LEF)
	$(PYTHON) scripts/handoff.py lef --lef $(HANDOFF_TOP_LEF) --source $< --def $(HANDOFF_TOP)/final.def --edge $(NOTCH_EDGE) \
	  > $(HANDOFF_WORK)/kedougou_trf_lef.txt || { cat $(HANDOFF_WORK)/kedougou_trf_lef.txt; exit 1; }
	@tail -1 $(HANDOFF_WORK)/kedougou_trf_lef.txt
	$(call handoff_copy,$(HANDOFF_TOP_LEF))

# CONSTRAINTS
# Each mode of each level, and for the partition each version of its port
# budgets, as plain SDC. The routed layout is read with the constraints in
# the flow's timer, which gives the reference pins of the budgets and the
# constraints as the timer holds them. The constraints are then evaluated
# into plain commands (scripts/standalone_sdc.tcl), and the result is read
# on the netlist and libraries alone, with no mode in the environment, in
# OpenSTA and in the router's timer. Both must read it without a warning
# and hold exactly the source's constraints.
HANDOFF_SDC := $(HANDOFF_WORK)/sdc
HANDOFF_BUDGET_VERSIONS = $(shell awk '$$1 ~ /^[0-9]+$$/ && $$2 == "func" { print $$1 }' $(SDC_trf_quadrant) | sort -u)

# The fresh session reads the memory's and the partition's views from the
# hand-off, as an integrator would.
READ_LIBS_trf_quadrant := $(LIB_SLOW)
READ_LIBS_kedougou_trf := $(LIB_SLOW) $(HANDOFF)/kedougou_trf/$(SRAM)_ss.lib $(HANDOFF)/trf_quadrant/trf_quadrant_ss.lib

# The partition's constraints with the budget version fixed
$(HANDOFF_SDC)/trf_quadrant_budgets_v%.sdc: $(SDC_trf_quadrant)
	@mkdir -p $(@D)
	@[ "$$(grep -c '^set budget_version [0-9]*$$' $<)" = 1 ] || { echo "$<: no single budget_version line"; exit 1; }
	sed 's/^set budget_version [0-9]*$$/set budget_version $*/' $< > $@

HANDOFF_ROUTED_trf_quadrant := $(PART)
HANDOFF_ROUTED_kedougou_trf := $(HANDOFF_TOP)

# level, file, the timer's copy
sdc_read = SDC_READ_LIBS='$(READ_LIBS_$(1))' SDC_READ_NETLIST=$(HANDOFF_ROUTED_$(1))/final.v SDC_READ_TOP=$(1) \
  SDC_READ_SDC=$(2) SDC_READ_OUT=$(3)

# level, mode, budget version (none at the top), name, source
define handoff_sdc
$(HANDOFF_SDC)/$(4).source.sdc $(HANDOFF_SDC)/$(4).references &: $(5) $(HANDOFF_ROUTED_$(1))/final.odb \
  flow/common/handoff.tcl flow/common/setup.tcl
	@mkdir -p $(HANDOFF_SDC)
	$$(call flow_env,$(1)) FLOW_SDC=$(5) HANDOFF_STEP=constraints HANDOFF_MODE=$(2) \
	  HANDOFF_REFERENCES=$(HANDOFF_SDC)/$(4).references HANDOFF_OUT=$(HANDOFF_SDC)/$(4).source.sdc \
	  $$(PNR) -log $(HANDOFF_SDC)/$(4).source.log flow/common/handoff.tcl \
	  > /dev/null 2>&1 || { tail -30 $(HANDOFF_SDC)/$(4).source.log; exit 1; }

$(HANDOFF_SDC)/$(4).sdc: scripts/standalone_sdc.tcl $(5) $(HANDOFF_SDC)/$(4).references
	tclsh scripts/standalone_sdc.tcl --sdc $(5) --from $(SDC_$(1)) --mode $(2) \
	  --references $(HANDOFF_SDC)/$(4).references $(if $(3),--expect budget_version=$(3)) --out $$@

$(HANDOFF)/$(1)/$(4).sdc: $(HANDOFF_SDC)/$(4).sdc $(HANDOFF_SDC)/$(4).source.sdc scripts/sdc_read.tcl \
  scripts/handoff.py $(HANDOFF_ROUTED_$(1))/final.v $(READ_LIBS_$(1))
	$(call sdc_read,$(1),$(HANDOFF_SDC)/$(4).sdc,$(HANDOFF_SDC)/$(4).sta.sdc) \
	  $(STA) -no_splash -exit scripts/sdc_read.tcl > $(HANDOFF_SDC)/$(4).sta.log 2>&1 \
	  || { tail -30 $(HANDOFF_SDC)/$(4).sta.log; exit 1; }
	$(call sdc_read,$(1),$(HANDOFF_SDC)/$(4).sdc,$(HANDOFF_SDC)/$(4).pnr.sdc) \
	  $$(PNR) -log $(HANDOFF_SDC)/$(4).pnr.log scripts/sdc_read.tcl \
	  > /dev/null 2>&1 || { tail -30 $(HANDOFF_SDC)/$(4).pnr.log; exit 1; }
	$(PYTHON) scripts/handoff.py sdc --sdc $(HANDOFF_SDC)/$(4).sdc --source-dump $(HANDOFF_SDC)/$(4).source.sdc \
	  --dump $(HANDOFF_SDC)/$(4).sta.sdc --log $(HANDOFF_SDC)/$(4).sta.log \
	  --dump $(HANDOFF_SDC)/$(4).pnr.sdc --log $(HANDOFF_SDC)/$(4).pnr.log
	$$(call handoff_copy,$(HANDOFF_SDC)/$(4).sdc)
endef

budgets_sdc = $(HANDOFF_SDC)/trf_quadrant_budgets_v$(1).sdc
budgets_origin = $(SDC_trf_quadrant) mode $(1) budget version $(2) on $(PART)/final.odb

$(foreach mode,func shift,$(foreach version,$(HANDOFF_BUDGET_VERSIONS), \
  $(eval $(call handoff_sdc,trf_quadrant,$(mode),$(version),trf_quadrant_$(mode)_v$(version),$(call budgets_sdc,$(version)))) \
  $(call handoff_view,trf_quadrant/trf_quadrant_$(mode)_v$(version).sdc,$(call budgets_origin,$(mode),$(version)))))
$(foreach mode,func shift,$(eval $(call handoff_sdc,kedougou_trf,$(mode),,kedougou_trf_$(mode),$(SDC_kedougou_trf))) \
  $(call handoff_view,kedougou_trf/kedougou_trf_$(mode).sdc,$(SDC_kedougou_trf) mode $(mode) on $(HANDOFF_TOP)/final.odb))

# FLAT TIMING OF THE ASSEMBLY
# As make flat-timing times it, both modes at ss and ff: the whole assembly,
# the worst paths across each partition's boundary and the port groups of
# each context. A run that misses leaves no report.
HANDOFF_FLAT := $(HANDOFF)/flat

$(HANDOFF_FLAT)/%.rpt $(HANDOFF_FLAT)/%.setup.txt $(HANDOFF_FLAT)/%.hold.txt: $(HANDOFF_TOP)/final.v $(PART)/final.v \
  $(HANDOFF_TOP)/final_slow.spef $(HANDOFF_TOP)/final_fast.spef $(PART)/final_slow.spef $(PART)/final_fast.spef \
  flow/common/flat_timing.tcl flow/common/flat_load.tcl $(SDC_kedougou_trf) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST)
	@mkdir -p $(HANDOFF_FLAT) $(HANDOFF_WORK)/flat
	$(call flow_env,kedougou_trf) FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_TOP_BUILD=$(HANDOFF_TOP) FLAT_PART_BUILD=$(PART) FLAT_OUT=$(HANDOFF_FLAT)/$*.rpt \
	  FLAT_SRAM_LIB=$(if $(filter %_fast,$*),$(SRAM_LIB_FAST),$(SRAM_LIB_SLOW)) \
	  $(PNR) -log $(HANDOFF_WORK)/flat/$*.log flow/common/flat_timing.tcl > /dev/null 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/flat/$*.log; rm -f $(addprefix $(HANDOFF_FLAT)/$*,.rpt .setup.txt .hold.txt); exit 1; }

# The budget check of every version in all four contexts. The version in
# force must hold. Any other version is handed off with its verdict.
$(HANDOFF_FLAT)/budgets_v%.txt: scripts/flat_budgets.py $(SDC_trf_quadrant) \
  $(addprefix $(HANDOFF_FLAT)/,$(addsuffix .rpt,$(FLAT_RUNS)))
	@mkdir -p $(HANDOFF_WORK)/flat
	@$(PYTHON) scripts/flat_budgets.py --flat $(HANDOFF_FLAT) --sdc $(SDC_trf_quadrant) --version $* \
	  > $(HANDOFF_WORK)/flat/budgets_v$*.txt; status=$$?; cat $(HANDOFF_WORK)/flat/budgets_v$*.txt; \
	  tail -1 $(HANDOFF_WORK)/flat/budgets_v$*.txt | grep -q '^BUDGETS \(PASS\|FAIL\)' \
	  && { [ $$status -eq 0 ] || [ $* != $(BUDGET_VERSION) ]; }
	$(call handoff_copy,$(HANDOFF_WORK)/flat/budgets_v$*.txt)

$(foreach run,$(FLAT_RUNS),$(foreach file,rpt setup.txt hold.txt, \
  $(call handoff_view,flat/$(run).$(file),flat timing of $(HANDOFF_TOP) and $(PART))))
$(foreach version,$(HANDOFF_BUDGET_VERSIONS), \
  $(call handoff_view,flat/budgets_v$(version).txt,flat/*.rpt against $(SDC_trf_quadrant) version $(version)))

# MANIFEST
handoff: $(HANDOFF_VIEWS) handoff-selftest
	$(PYTHON) scripts/handoff.py manifest --root $(HANDOFF) --out $(HANDOFF)/MANIFEST.txt \
	  --level trf_quadrant=$(PART) --level kedougou_trf=$(HANDOFF_TOP) $(HANDOFF_MANIFEST)

# SELF-TEST
# Each check of the hand-off must fail on a bad input: an empty and a missing
# view, the partition's constraints read as they are in the source, one
# budget changed in the generated file, a GDS without the macros, and the
# top's abstract with its notch obstructed.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault
HANDOFF_FAULT_SDC := trf_quadrant_func_v$(BUDGET_VERSION)

.PHONY: handoff-selftest
handoff-selftest: scripts/handoff.py scripts/sdc_read.tcl $(HANDOFF_SDC)/$(HANDOFF_FAULT_SDC).sdc \
  $(HANDOFF_SDC)/$(HANDOFF_FAULT_SDC).source.sdc $(PART)/final.v $(PART)/final.gds \
  $(HANDOFF_TOP)/kedougou_trf.lef $(HANDOFF_TOP)/final.def
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/views
	@touch $(HANDOFF_FAULT)/views/trf_quadrant_tt.lib
	@if $(PYTHON) scripts/handoff.py manifest --root $(HANDOFF_FAULT)/views --out $(HANDOFF_FAULT)/views/MANIFEST.txt \
	  trf_quadrant_tt.lib=empty trf_quadrant.lef=missing > $(HANDOFF_FAULT)/manifest.txt; then \
	  echo "an empty and a missing view passed"; exit 1; fi
	@grep "empty\|missing" $(HANDOFF_FAULT)/manifest.txt
	@sed '0,/^set_input_delay .* -max [0-9.]* /s/ -max [0-9.]* / -max 99 /' $(HANDOFF_SDC)/$(HANDOFF_FAULT_SDC).sdc \
	  > $(HANDOFF_FAULT)/changed.sdc
	@for file in $(SDC_trf_quadrant) $(HANDOFF_FAULT)/changed.sdc; do \
	  name=$(HANDOFF_FAULT)/$$(basename $$file .sdc); \
	  $(call sdc_read,trf_quadrant,$$file,$$name.sta.sdc) \
	    $(STA) -no_splash -exit scripts/sdc_read.tcl > $$name.sta.log 2>&1; \
	  if $(PYTHON) scripts/handoff.py sdc --sdc $$file --source-dump $(HANDOFF_SDC)/$(HANDOFF_FAULT_SDC).source.sdc \
	    --dump $$name.sta.sdc --log $$name.sta.log > $$name.txt; then echo "$$file passed"; exit 1; fi; \
	  grep -m 3 "^FAIL" $$name.txt | cut -c1-160; \
	done
	@if $(PYTHON) scripts/handoff.py gds --gds $(PART)/final.gds --top trf_quadrant \
	  --macro $(SRAM)=$(SRAM_GDS) > $(HANDOFF_FAULT)/gds.txt; then echo "a GDS without memories passed"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_FAULT)/gds.txt
	@if $(PYTHON) scripts/handoff.py lef --lef $(HANDOFF_TOP)/kedougou_trf.lef --source $(HANDOFF_TOP)/kedougou_trf.lef \
	  --def $(HANDOFF_TOP)/final.def --edge $(NOTCH_EDGE) > $(HANDOFF_FAULT)/lef.txt; then echo "an abstract over the notch passed"; exit 1; fi
	@grep -m 3 "^FAIL" $(HANDOFF_FAULT)/lef.txt
	@echo "hand-off self-test: every fault found"
