# ROAD MEMORY CHARACTERIZATION
# Simulations of the road memory on the kit's device models, from a netlist
# reduced from the kit's own at run time (char/sram_netlist.py). They take
# from minutes to over an hour a deck and several gigabytes each, so they
# run only on request, never in CI, through char/char_queue.py, which keeps
# at most CHAR_DECKS ngspice decks at once on the machine (others' too) and
# stops a job after CHAR_MINUTES. Each run's results gather in its folder's
# measured.json under build/char; the logs are in build/char/logs.
CHAR := $(BUILD)/char
CHAR_CORNERS := ss tt ff
CHAR_DECKS ?= 6
CHAR_MINUTES ?= 150
CHAR_QUEUE = $(PYTHON) char/char_queue.py --logs $(CHAR)/logs --limit $(CHAR_DECKS) --minutes $(CHAR_MINUTES)
CHAR_RUN = $(PYTHON) char/sram_char.py

.PHONY: sram-char sram-char-period sram-char-phases sram-char-constraints sram-char-capacitance \
  sram-char-design sram-views sram-views-check sram-views-selftest sram-views-check-record sram-views-recorded

sram-char: sram-char-period sram-char-phases sram-char-constraints sram-char-capacitance sram-char-design

# reads at a shrinking period with an even duty cycle
sram-char-period:
	$(CHAR_QUEUE) $(foreach corner,$(CHAR_CORNERS),\
	  "period_$(corner)=$(CHAR_RUN) --corner $(corner) --out $(CHAR)/$(corner) --benches period")

# the low and the high phase that a read needs (phase_shaped, the design's
# period split unevenly at ss, stays in sram_char.py; the design bench
# below takes its place)
CHAR_PHASES := ss:low ss:high tt:high tt:short tt:low_short ff:high ff:short ff:low_short

sram-char-phases:
	$(CHAR_QUEUE) $(foreach run,$(CHAR_PHASES),\
	  "phase_$(word 2,$(subst :, ,$(run)))_$(word 1,$(subst :, ,$(run)))=$(CHAR_RUN) \
	  --corner $(word 1,$(subst :, ,$(run))) --out $(CHAR)/phase_$(word 2,$(subst :, ,$(run)))_$(word 1,$(subst :, ,$(run))) \
	  --benches phase_$(word 2,$(subst :, ,$(run)))")

# setup and hold of every input pin group at each clock/data transition
# pair (ns), one pair after the other in the corner's folder, two decks at once
CHAR_CONSTRAINT_SLEWS := 0.15/0.15 0.15/0.5 0.4/0.15 0.4/0.5

sram-char-constraints:
	$(CHAR_QUEUE) $(foreach corner,$(CHAR_CORNERS),\
	  "constraints_$(corner):4=$(foreach pair,$(CHAR_CONSTRAINT_SLEWS),$(CHAR_RUN) --corner $(corner) \
	  --out $(CHAR)/constraints_$(corner) --benches constraints --constraint-slews $(subst /, ,$(pair)) &&) true")

sram-char-capacitance:
	$(CHAR_QUEUE) $(foreach corner,$(CHAR_CORNERS),\
	  "capacitance_$(corner)=$(CHAR_RUN) --corner $(corner) --out $(CHAR)/constraints_$(corner) --benches capacitance")

# the memory on the design's clocks (port 1 shaped at 9.259 ns, port 0 at
# 18.518 ns), each deck a column of the read tables at one clock transition
CHAR_DESIGN_SLEWS := 0.05 0.4

sram-char-design:
	$(CHAR_QUEUE) $(foreach corner,$(CHAR_CORNERS),$(foreach slew,$(CHAR_DESIGN_SLEWS),\
	  "design_$(corner)_$(slew)=$(CHAR_RUN) --corner $(corner) --out $(CHAR)/design_$(corner)_$(slew) \
	  --benches design --clock-slew $(slew)"))

# the Liberty views from the results above, each read and timed in OpenSTA
sram-views:
	ROUTER_TIMER=$(firstword $(PNR)) $(PYTHON) char/sram_liberty.py --char $(CHAR) --out $(CHAR)/views

# the views against fresh simulations between their grid points
sram-views-check:
	$(CHAR_QUEUE) $(foreach corner,$(CHAR_CORNERS),\
	  "check_$(corner):4=$(PYTHON) char/check_views.py simulate --corner $(corner) --char $(CHAR) --views $(CHAR)/views")
	$(PYTHON) char/check_views.py compare --char $(CHAR) --views $(CHAR)/views

# a perturbed table must fail the comparison (seconds, no ngspice)
sram-views-selftest:
	$(PYTHON) char/check_views.py selftest --char $(CHAR) --views $(CHAR)/views

# The check's simulations, copied into char/checked, which is committed, so
# that the views that the flow builds from char/measured are compared with
# them, and perturbed copies must fail, without a simulation
sram-views-check-record:
	for corner in $(CHAR_CORNERS); do \
	  mkdir -p char/checked/check_$$corner && cp $(CHAR)/check_$$corner/check.json char/checked/check_$$corner/; \
	done

sram-views-recorded: $(SRAM_CHAR_LIBS)
	$(PYTHON) char/check_views.py compare --char char/checked --views $(SRAM_CHAR_VIEWS)
	$(PYTHON) char/check_views.py selftest --char char/checked --views $(SRAM_CHAR_VIEWS)

# The record that the views are built from, copied from the benches'
# results into char/measured, which is committed, so that a build needs no
# simulation
.PHONY: sram-char-record
sram-char-record:
	rm -rf char/measured
	for result in $(CHAR)/*/measured.json; do \
	  folder=$$(basename $$(dirname $$result)); \
	  mkdir -p char/measured/$$folder && cp $$result char/measured/$$folder/; \
	done
