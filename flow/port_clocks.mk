# PORT CLOCKS
# build/flat/port_clocks_CORNER.rpt: the clock arrival at every register and
# memory clock pin on a path across a partition's boundary, against the mean
# arrival at the partition's own registers, in the assembly timed flat
# (flow/common/port_clocks.tcl). A run that fails leaves its report as
# NAME.rpt.run, so that no report is left to be taken for a pass.
PORT_CLOCKS_TOP ?= $(BUILD)/kedougou_trf
PORT_CLOCKS_PART ?= $(PART)
PORT_CLOCKS_INPUTS = $(PORT_CLOCKS_TOP)/final.odb $(PORT_CLOCKS_PART)/final.odb flow/common/port_clocks.tcl \
  flow/common/flat_load.tcl $(SDC_kedougou_trf) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST)

# corner, report, log, further constraint file
port_clocks_run = $(call flow_env,kedougou_trf) FLAT_CORNER=$(1) FLAT_TOP_BUILD=$(PORT_CLOCKS_TOP) \
  FLAT_PART_BUILD=$(PORT_CLOCKS_PART) FLAT_SRAM_LIB=$(if $(filter fast,$(1)),$(SRAM_LIB_FAST),$(SRAM_LIB_SLOW)) \
  FLAT_OUT=$(2) PORT_CLOCKS_SDC=$(4) \
  $(PNR) -log $(3) flow/common/port_clocks.tcl > /dev/null 2>&1

$(FLAT)/port_clocks_%.rpt: $(PORT_CLOCKS_INPUTS)
	@mkdir -p $(FLAT)
	@rm -f $@ $@.run
	@$(call port_clocks_run,$*,$@.run,$(FLAT)/port_clocks_$*.log,); status=$$?; \
	  if [ -f $@.run ]; then cat $@.run; else tail -30 $(FLAT)/port_clocks_$*.log; fi; \
	  [ $$status -eq 0 ] && tail -1 $@.run | grep -q "^PASS"
	@mv $@.run $@

.PHONY: port-clocks port-clocks-selftest
port-clocks: $(FLAT)/port_clocks_slow.rpt $(FLAT)/port_clocks_fast.rpt

# SELF-TEST
# The wire into u_quadrant1's clock pin is given 0.4 ns, so that the
# partition is clocked that much late at the fast corner, where the
# assembly passes. The check must fail on that partition's boundary.
PORT_CLOCKS_FAULT := $(FLAT)/port_clocks_fault

$(PORT_CLOCKS_FAULT)/clock.sdc: flow/port_clocks.mk
	@mkdir -p $(@D)
	printf '%s\n' 'set clock_pin [get_pins u_quadrant1/clk]' \
	  'set drivers {}' \
	  'foreach pin [get_fanin -to $$clock_pin -pin_levels 1] {' \
	  '  if {[get_property $$pin direction] eq "output"} { lappend drivers $$pin }' \
	  '}' \
	  'set loads {}' \
	  'foreach pin [get_fanout -from $$clock_pin -pin_levels 1] {' \
	  '  if {[get_property $$pin direction] eq "input"} { lappend loads $$pin }' \
	  '}' \
	  'set_assigned_delay -net -from $$drivers -to $$loads 0.4' > $@

port-clocks-selftest: $(PORT_CLOCKS_INPUTS) $(PORT_CLOCKS_FAULT)/clock.sdc
	@rm -f $(PORT_CLOCKS_FAULT)/fast.rpt
	@if $(call port_clocks_run,fast,$(PORT_CLOCKS_FAULT)/fast.rpt,$(PORT_CLOCKS_FAULT)/fast.log,$(PORT_CLOCKS_FAULT)/clock.sdc); then \
	  echo "$(PORT_CLOCKS_FAULT)/fast.rpt: passed with u_quadrant1 clocked 0.4 ns late"; exit 1; fi
	@test -f $(PORT_CLOCKS_FAULT)/fast.rpt || { tail -30 $(PORT_CLOCKS_FAULT)/fast.log; exit 1; }
	@! grep "^error" $(PORT_CLOCKS_FAULT)/fast.rpt
	@grep "^u_quadrant1 .* miss$$" $(PORT_CLOCKS_FAULT)/fast.rpt \
	  || { echo "$(PORT_CLOCKS_FAULT)/fast.rpt: failed without a miss at u_quadrant1"; exit 1; }
	@tail -1 $(PORT_CLOCKS_FAULT)/fast.rpt | grep "^FAIL .* of u_quadrant1," \
	  || { echo "$(PORT_CLOCKS_FAULT)/fast.rpt: the worst pin is not on u_quadrant1's boundary"; exit 1; }
	@echo "port clocks self-test: the late partition clock was found"

# CLOCK ARRIVALS
# build/flat/clock_arrivals_CORNER.rpt: the arrival of clk at the block's
# sinks in the assembly timed flat, as the integration notes give it, and
# the clock tree's cells and insertion delay for each group of sinks
# (flow/common/clock_arrivals.tcl). It reads what port_clocks reads, and a
# run that fails leaves its report as NAME.rpt.run.
CLOCK_ARRIVALS_INPUTS = $(filter-out flow/common/port_clocks.tcl,$(PORT_CLOCKS_INPUTS)) flow/common/clock_arrivals.tcl

$(FLAT)/clock_arrivals_%.rpt: $(CLOCK_ARRIVALS_INPUTS)
	@mkdir -p $(FLAT)
	@rm -f $@ $@.run
	@$(call flow_env,kedougou_trf) FLAT_CORNER=$* FLAT_TOP_BUILD=$(PORT_CLOCKS_TOP) \
	  FLAT_PART_BUILD=$(PORT_CLOCKS_PART) FLAT_SRAM_LIB=$(if $(filter fast,$*),$(SRAM_LIB_FAST),$(SRAM_LIB_SLOW)) FLAT_OUT=$@.run \
	  $(PNR) -log $(FLAT)/clock_arrivals_$*.log flow/common/clock_arrivals.tcl > /dev/null 2>&1 \
	  && grep -qx "CLOCK ARRIVALS $*" $@.run && tail -1 $@.run | grep -qx "CLOCK TREE $*" \
	  || { tail -30 $(FLAT)/clock_arrivals_$*.log; exit 1; }
	@mv $@.run $@

.PHONY: clock-arrivals
clock-arrivals: $(FLAT)/clock_arrivals_slow.rpt $(FLAT)/clock_arrivals_fast.rpt
	@cat $^
