# ROAD MEMORY CHARACTERIZATION
# Simulations of the road memory on the kit's device models, from a netlist
# reduced from the kit's own at run time (char/sram_netlist.py). They take
# from minutes to over an hour a deck and several gigabytes each, so they
# run only on request, never in CI. Each corner's results gather in
# build/char/CORNER/measured.json.
CHAR := $(BUILD)/char
CHAR_CORNERS := ss tt ff

.PHONY: sram-char sram-char-period sram-char-phases sram-char-constraints sram-char-capacitance

sram-char: sram-char-period sram-char-phases sram-char-constraints sram-char-capacitance

# reads at a shrinking period with an even duty cycle
sram-char-period:
	for corner in $(CHAR_CORNERS); do \
	  $(PYTHON) char/sram_char.py --corner $$corner --out $(CHAR)/$$corner --benches period & \
	done; wait

# the low and the high phase that a read needs, and reads at the design's
# period split unevenly (ss)
CHAR_PHASES := ss:low ss:high ss:shaped tt:low tt:high tt:short ff:low ff:high ff:short

sram-char-phases:
	for run in $(CHAR_PHASES); do \
	  corner=$${run%:*}; phase=$${run#*:}; \
	  $(PYTHON) char/sram_char.py --corner $$corner --out $(CHAR)/phase_$${phase}_$$corner \
	    --benches phase_$$phase & \
	done; wait

# setup and hold of every input pin group at one clock and data transition
sram-char-constraints:
	for corner in $(CHAR_CORNERS); do \
	  $(PYTHON) char/sram_char.py --corner $$corner --out $(CHAR)/$$corner --benches constraints; \
	done

sram-char-capacitance:
	for corner in $(CHAR_CORNERS); do \
	  $(PYTHON) char/sram_char.py --corner $$corner --out $(CHAR)/$$corner --benches capacitance; \
	done
