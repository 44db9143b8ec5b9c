# CLOCK SLEW
# build/flat/clock_slew_MODE_CORNER.rpt: the slew at every pin of every
# clock's tree against the constraints' limit on clock paths, in the
# assembly timed flat, each sign-off mode at each corner
# (flow/common/clock_slew.tcl). A run that fails leaves its report as
# NAME.rpt.run, so that no report is left to be taken for a pass.
CLOCK_SLEW_TOP ?= $(BUILD)/kedougou_trf
CLOCK_SLEW_PART ?= $(PART)
CLOCK_SLEW_RUNS := func_slow func_fast shift_slow shift_fast
CLOCK_SLEW_INPUTS = $(CLOCK_SLEW_TOP)/final.odb $(CLOCK_SLEW_PART)/final.odb flow/common/clock_slew.tcl \
  flow/common/flat_load.tcl $(SDC_kedougou_trf) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST)

# mode, corner, report, log, further constraint file
clock_slew_run = $(call flow_env,kedougou_trf) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_BUILD=$(CLOCK_SLEW_TOP) \
  FLAT_PART_BUILD=$(CLOCK_SLEW_PART) FLAT_SRAM_LIB=$(if $(filter fast,$(2)),$(SRAM_LIB_FAST),$(SRAM_LIB_SLOW)) \
  FLAT_OUT=$(3) CLOCK_SLEW_SDC=$(5) $(PNR) -log $(4) flow/common/clock_slew.tcl > /dev/null 2>&1

$(FLAT)/clock_slew_%.rpt: $(CLOCK_SLEW_INPUTS)
	@mkdir -p $(FLAT)
	@rm -f $@ $@.run
	@$(call clock_slew_run,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@.run,$(FLAT)/clock_slew_$*.log,); \
	  status=$$?; if [ -f $@.run ]; then cat $@.run; else tail -30 $(FLAT)/clock_slew_$*.log; fi; \
	  [ $$status -eq 0 ] && tail -1 $@.run | grep -q "^PASS"
	@mv $@.run $@

.PHONY: clock-slew clock-slew-selftest
clock-slew: $(addprefix $(FLAT)/clock_slew_,$(addsuffix .rpt,$(CLOCK_SLEW_RUNS)))

# SELF-TEST
# Two faults at the fast corner, where the assembly has the most margin.
# Half a picofarad on the net from u_road_ram_q1_l2's divider buffer to its
# memory must fail that memory's clk0 pin as the worst pin. A limit of
# 0.05 ns on cfg_clk's paths, read after the design's constraints, must
# fail that clock alone, which shows that the limit is taken from the
# constraints.
CLOCK_SLEW_FAULT := $(FLAT)/clock_slew_fault
CLOCK_SLEW_FAULT_PIN := u_road_ram_q1_l2.u_sram/clk0

$(CLOCK_SLEW_FAULT)/load.sdc: flow/clock_slew.mk
	@mkdir -p $(@D)
	printf '%s\n' 'set_load 0.5 [get_nets -of_objects [get_pins $(CLOCK_SLEW_FAULT_PIN)]]' > $@

$(CLOCK_SLEW_FAULT)/limit.sdc: flow/clock_slew.mk
	@mkdir -p $(@D)
	printf '%s\n' 'set_max_transition -clock_path 0.05 [get_clocks cfg_clk]' > $@

clock-slew-selftest: $(CLOCK_SLEW_INPUTS) $(CLOCK_SLEW_FAULT)/load.sdc $(CLOCK_SLEW_FAULT)/limit.sdc
	@for fault in load limit; do \
	  rpt=$(CLOCK_SLEW_FAULT)/$$fault.rpt; rm -f $$rpt; \
	  if $(call clock_slew_run,func,fast,$$rpt,$(CLOCK_SLEW_FAULT)/$$fault.log,$(CLOCK_SLEW_FAULT)/$$fault.sdc); then \
	    echo "$$rpt: passed with the $$fault fault"; exit 1; fi; \
	  test -f $$rpt || { tail -30 $(CLOCK_SLEW_FAULT)/$$fault.log; exit 1; }; \
	  ! grep "^error" $$rpt || exit 1; \
	  tail -1 $$rpt | grep -q "^FAIL" || { echo "$$rpt: no verdict"; exit 1; }; \
	done
	@grep -q "^over .* clk_sram_p0_q1_l2 $(CLOCK_SLEW_FAULT_PIN) (memory clock pin)$$" $(CLOCK_SLEW_FAULT)/load.rpt \
	  || { echo "$(CLOCK_SLEW_FAULT)/load.rpt: $(CLOCK_SLEW_FAULT_PIN) is not over its limit"; exit 1; }
	@tail -1 $(CLOCK_SLEW_FAULT)/load.rpt | grep -q "^FAIL .*, worst $(CLOCK_SLEW_FAULT_PIN) " \
	  || { echo "$(CLOCK_SLEW_FAULT)/load.rpt: the worst pin is not $(CLOCK_SLEW_FAULT_PIN)"; exit 1; }
	@grep -q "^cfg_clk  *0\.05 " $(CLOCK_SLEW_FAULT)/limit.rpt \
	  || { echo "$(CLOCK_SLEW_FAULT)/limit.rpt: cfg_clk is not held to 0.05 ns"; exit 1; }
	@grep -q "^over .* cfg_clk " $(CLOCK_SLEW_FAULT)/limit.rpt \
	  || { echo "$(CLOCK_SLEW_FAULT)/limit.rpt: no pin of cfg_clk is over"; exit 1; }
	@! grep "^over" $(CLOCK_SLEW_FAULT)/limit.rpt | grep -v "^over .* cfg_clk " \
	  || { echo "$(CLOCK_SLEW_FAULT)/limit.rpt: pins of other clocks are over"; exit 1; }
	@echo "clock slew self-test: the loaded memory clock pin and the lowered cfg_clk limit were found"
