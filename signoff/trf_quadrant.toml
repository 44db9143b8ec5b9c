include = "signoff/trf_quadrant.limits.toml"
design = "designs/trf_quadrant.json"

[files]
synth = "build/trf_quadrant/synth.v"
def = "build/trf_quadrant/final.def"
gds = "build/trf_quadrant/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trf_quadrant.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trf_quadrant.sdc"]

# PORT BUDGETS, SECOND VERSION
# As set in the partition's constraints, from flat timing of the assembly
[[timing.port]]
name = ["road_def*"]
modes = ["func"]
input_pct = [0, 80]

[[timing.port]]
name = ["map_*", "sl_mask*"]
modes = ["func"]
input_pct = [0, 58]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0, 34]

[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 75]

[[timing.port]]
name = ["cand_*", "road_read", "road_word*"]
modes = ["func"]
output_pct = [0, 76]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 75]

[[timing.port]]
name = ["road_def*"]
modes = ["shift"]
input_pct = [0, 57]

[[timing.port]]
name = ["map_*", "sl_mask*"]
modes = ["shift"]
input_pct = [0, 14]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_pct = [0, 25]

[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["shift"]
input_pct = [0, 25]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0, 31]

[[timing.port]]
name = ["cand_*", "road_read", "road_word*"]
modes = ["shift"]
output_pct = [0, 18]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0, 31]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's interface carries test_mode, but its reset comes already synchronized from the top, so it has no bypass of its own"

# MACROS
# The bench runs the whole top around the partition, with its road memories.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sram_model.v"]

# SIMULATION MODELS
# The bench runs the top, whose memory clock shapers need their delay cells'
# delays.
[sim]
models = ["tb/clock_cells.v"]
