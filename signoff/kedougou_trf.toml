include = "signoff/kedougou_trf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kedougou_trf/synth.v"
def = "build/kedougou_trf/final.def"
gds = "build/kedougou_trf/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kedougou_trf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kedougou_trf.sdc"]

# MACROS
# The road memory is timed on its characterized views (make SRAM_VIEW=char).
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram_model.v"]
lib = { slow = "build/sram/char/sky130_sram_1kbyte_1rw1r_32x256_8_ss.lib", typical = "build/sram/char/sky130_sram_1kbyte_1rw1r_32x256_8_tt.lib", fast = "build/sram/char/sky130_sram_1kbyte_1rw1r_32x256_8_ff.lib" }

[[macro]]
name = "trf_quadrant"
lef = "build/trf_quadrant/trf_quadrant.lef"
gds = "build/trf_quadrant/final.gds"
lib = { slow = "build/top_views/trf_quadrant_ss.lib", typical = "build/top_views/trf_quadrant_tt.lib", fast = "build/top_views/trf_quadrant_ff.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_out", "u_regfile.ack_out"]
reason = "register-port request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_addr", "u_cfg_port.held_we", "u_cfg_port.held_wdata"]
reason = "the request's address, direction and data are held while the request level is high, and read in clk only once that level has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data"]
to = ["u_cfg_port.cfg_rdata"]
reason = "the read data are held while the acknowledge level is high, and taken in cfg_clk only once that level has crossed"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# MEMORY PINS
[[timing.macro_pin]]
name = ["u_road_ram_q*_l*.u_sram/addr0*", "u_road_ram_q*_l*.u_sram/addr1*", "u_road_ram_q*_l*.u_sram/wmask0*"]
reason = "the memory's view asks 0.04 ns of input slew, which no kit cell gives; the SDC holds these pins to its own limit"

# SIMULATION MODELS
# The delay cells of each memory's port-1 clock shaper need their delays,
# or the shaped clock never rises in a simulation without timing.
[sim]
models = ["tb/clock_cells.v"]

# MUTANTS
[[mutants.keep]]
module = "trf_clock_shaper"
reason = "its delays are its function: read without them, the gate's output is always low, so a mutant inside says nothing about the design"
