# The road memory's Liberty views, as the flow writes them with
# char/sram_liberty.py from the characterization's record in char/measured,
# judged against fresh simulations of the same netlist: the kit's SPICE
# reduced at run time to bit-cell rows 0 and 127 whole (char/sram_netlist.py),
# under the macro's own name and ports. make signoff runs it after make
# sram-views-recorded. Record: runs/r32-road-memory-views.rst.
kind = "models"
kit = "sky130"
patience = 1                     # a deck of the reduced netlist takes 20 to 60 minutes; the logic
                                 # check's decks (6 us of vectors) cannot finish in any time-out

[[corner]]
name = "ss"
process = "ss"
vdd = 1.60
temp = 100
lib = ["build/sram/char/sky130_sram_1kbyte_1rw1r_32x256_8_ss.lib"]

[[corner]]
name = "tt"
process = "tt"
vdd = 1.80
temp = 25
lib = ["build/sram/char/sky130_sram_1kbyte_1rw1r_32x256_8_tt.lib"]
unlike_kit = "simulated on the kit's devices (reduced netlist) with the design's shaped clock, the word comes 3.38 to 3.84 ns after the falling edge on port 1 and 3.66 to 4.11 ns on port 0 (kit: 0.34 to 0.48 ns), rising in 0.90 to 1.34 ns (kit: 0.002 to 0.016 ns), and returns to zero 1.5 to 3.5 ns after the next rising edge (no such arc in the kit); setup -0.24 to -0.09 ns (kit: +0.103), hold +0.11 to +0.30 ns (kit: -0.056), inputs 4.8 fF and clocks 1.8 fF (kit: 6.9 fF); record runs/r32-road-memory-views.rst"

[[corner]]
name = "ff"
process = "ff"
vdd = 1.95
temp = -40
lib = ["build/sram/char/sky130_sram_1kbyte_1rw1r_32x256_8_ff.lib"]

[library]
cells = ["sky130_sram_1kbyte_1rw1r_32x256_8"]
netlist = "build/sram/char/sky130_sram_1kbyte_1rw1r_32x256_8.reduced.sp"
