BUILD ?= build
PNR_THREADS ?= 8
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= high

SYNTH := gatesyn
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
SIM := poppy sim
EQUIV := eqcheck

SIM_SEED ?= 1

# SYNTHESIS
# build/LEVEL/synth.v from the level's RTL, constraints and libraries
$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	@mkdir -p $(BUILD)/$*/logs
	$(call synth_env,$*) SYNTH_OUT=$@ SYNTH_REPORTS=$(BUILD)/$*/reports \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) tools/synth.tcl > $(BUILD)/$*/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$*/logs/synth.log

# LAYOUT STAGES
# build/LEVEL/STAGE.odb (and .def) from flow/LEVEL/STAGE.tcl, or from
# flow/common/STAGE.tcl where the level has no script of its own. The final
# database comes from the stage finish.
stage_of = $(patsubst final,finish,$(notdir $(1)))
level_of = $(firstword $(subst /, ,$(1)))
stage_script = $(firstword $(wildcard flow/$(call level_of,$(1))/$(call stage_of,$(1)).tcl) \
  flow/common/$(call stage_of,$(1)).tcl)

$(BUILD)/%.odb: $(BUILD)/%.sum
	@mkdir -p $(BUILD)/$(call level_of,$*)/logs
	$(call flow_env,$(call level_of,$*)) \
	  $(PNR) -log $(BUILD)/$(call level_of,$*)/logs/$(notdir $*).log $(call stage_script,$*) \
	  > /dev/null 2>&1 || { tail -30 $(BUILD)/$(call level_of,$*)/logs/$(notdir $*).log; exit 1; }
	@cat $(BUILD)/$(call level_of,$*)/reports/$(notdir $*).rpt

# TIMING VIEWS
# build/LEVEL/LEVEL_CORNER.lib, one corner in each session
view_corner = $(if $(filter %_ss,$(1)),slow,$(if $(filter %_ff,$(1)),fast,typical))

$(BUILD)/%.lib: $(BUILD)/%.lib.sum
	@mkdir -p $(BUILD)/$(call level_of,$*)/logs
	$(call flow_env,$(call level_of,$*)) FLOW_VIEW_CORNER=$(call view_corner,$*) \
	  FLOW_VIEW_SUFFIX=$(lastword $(subst _, ,$*)) FLOW_VIEW_OUT=$@ \
	  $(PNR) -log $(BUILD)/$(call level_of,$*)/logs/$(notdir $*).log flow/common/timing_view.tcl \
	  > /dev/null 2>&1 || { tail -30 $(BUILD)/$(call level_of,$*)/logs/$(notdir $*).log; exit 1; }

# SIMULATION
# NAME.log from the file list NAME.f beside it, in build/sim or build/checks,
# whose first line names the testbench's top as '// top NAME'. File lists
# of netlists add SIM_NETLIST_OPTIONS. A failed run leaves its output in
# NAME.log.run, so that no log exists to be taken for a pass.
SIM_THREADS ?= 4
SIM_NETLIST_OPTIONS := -nospecify
sim_command = $(SIM) -f $(1) --top $$(sed -n 's|^// top ||p' $(1)) --seed $(SIM_SEED) --threads $(SIM_THREADS)
sim_run = rm -f $(2) && $(call sim_command,$(1)) > $(2).run 2>&1 && mv $(2).run $(2) || { tail -20 $(2).run; exit 1; }

$(BUILD)/sim/%.log: $(BUILD)/sim/%.f
	$(call sim_run,$<,$@)

$(BUILD)/checks/%.log: $(BUILD)/checks/%.f
	$(call sim_run,$<,$@)

# EQUIVALENCE
# The synthesized netlist against the level's RTL, guided by the stages of
# its synthesis. The prover refuses paths through links, so the job runs
# in the build folder's real place, with its inputs one folder below. With
# two clocks the guard against pulses is off, so the crossings are left to
# sign-off.
$(BUILD)/%/equiv.log: $(BUILD)/%/synth.v
	@rm -rf $(BUILD)/$*/equiv && mkdir -p $(BUILD)/$*/equiv/in
	$(SYNTH) ref --top $* $(foreach lib,$(LIB_SLOW) $(call synth_macro_libs,$*),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES_$*),--blackbox $(box)) \
	  -o $(BUILD)/$*/equiv/in/reference.v $(RTL_$*) \
	  > $(BUILD)/$*/equiv/reference.log 2>&1 || { tail -20 $(BUILD)/$*/equiv/reference.log; exit 1; }
	cp $< $(BUILD)/$*/equiv/in/netlist.v
	cp -r $(BUILD)/$*/reports/stages $(BUILD)/$*/equiv/in/stages
	{ echo "input_paths:"; echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(call quoted_list,$(abspath $(LIB_SLOW) $(call synth_macro_libs,$*)))]"; \
	  echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted_list,$(CLOCKS_$*))]"; \
	  $(if $(word 2,$(CLOCKS_$*)),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; echo "budget_wall_s: 3600"; } > $(BUILD)/$*/equiv/job.yaml
	cd $$(readlink -f $(BUILD)/$*/equiv) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	  || { tail -20 equiv.log; exit 1; }
	cp $(BUILD)/$*/equiv/equiv.log $@

empty :=
comma := ,
quoted_list = $(subst $(empty) $(empty),$(comma) ,$(foreach item,$(1),'$(item)'))

# EQUIVALENCE OF THE ROUTED NETLIST
# build/LEVEL/equiv_final.log: the routed netlist against the RTL in
# functional mode. Scan is compared with its enable and test_mode held low,
# and the scan outputs, which the RTL ties low, are taken off both sides.
$(BUILD)/%/equiv_final.log: $(BUILD)/%/final.v scripts/strip_scan_outputs.py
	@rm -rf $(BUILD)/$*/equiv_final && mkdir -p $(BUILD)/$*/equiv_final/in
	$(SYNTH) ref --top $* $(foreach lib,$(LIB_SLOW) $(call synth_macro_libs,$*),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES_$*),--blackbox $(box)) --remove-port scan_out \
	  -o $(BUILD)/$*/equiv_final/in/reference.v $(RTL_$*) \
	  > $(BUILD)/$*/equiv_final/reference.log 2>&1 || { tail -20 $(BUILD)/$*/equiv_final/reference.log; exit 1; }
	$(PYTHON) scripts/strip_scan_outputs.py $< --top $* --out $(BUILD)/$*/equiv_final/in/netlist.v
	cp -r $(BUILD)/$*/reports/stages $(BUILD)/$*/equiv_final/in/stages
	{ echo "input_paths:"; echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(call quoted_list,$(abspath $(LIB_SLOW) $(call synth_macro_libs,$*)))]"; \
	  echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted_list,$(CLOCKS_$*))]"; \
	  $(if $(word 2,$(CLOCKS_$*)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; echo "budget_wall_s: 3600"; } > $(BUILD)/$*/equiv_final/job.yaml
	cd $$(readlink -f $(BUILD)/$*/equiv_final) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	  || { tail -20 equiv.log; exit 1; }
	cp $(BUILD)/$*/equiv_final/equiv.log $@
