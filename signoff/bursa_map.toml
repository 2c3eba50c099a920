include = "signoff/bursa_map.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bursa_map/synth.v"
odb = "build/bursa_map/final.odb"
gds = "build/bursa_map/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bursa_map.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bursa_map.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "bursa_lane"
lef = "build/bursa_lane/views/bursa_lane.lef"
gds = "build/bursa_lane/final.gds"
lib = { slow = "build/bursa_lane/views/bursa_lane_ss.lib", typical = "build/bursa_lane/views/bursa_lane_tt.lib", fast = "build/bursa_lane/views/bursa_lane_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL drives scan_out low"

# PORT BUDGETS
# The chip drives every input through a BUFx4 and every output sees 4 fF.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Function: scan ports idle on core_clk like the framer buses.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Shift: every port against the 10 ns test clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SHIFT CLOCKS OF THE PARTITION MODELS
# The partitions' timing models keep their tx_clk and rx_fclk pins in shift,
# where the partitions clock those sides from core_clk. The top's shift SDC
# therefore declares both clocks at the 100 MHz shift rate.
[[timing.clock]]
name = ["tx_clk", "rx_fclk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.075]
