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

# SHIFT CLOCKS OF THE PARTITION VIEWS
# The partitions' views keep tx_clk and rx_fclk as clock pins in both modes,
# though their arcs hold only in function. In shift the lane sides are timed
# from core_clk, and the top's shift SDC gives those pins quiet clocks at the
# 100 MHz shift rate.
[[timing.clock]]
name = ["tx_clk", "rx_fclk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.075]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes between clock trees"

[[allow]]
what = "constant_output"
names = ["map_path[3]", "map_path[4]"]
reason = "the framer's path number is five bits wide for up to 24 paths, and at PATHS = 8 its two top bits are always zero"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]",
  "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]",
  "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
  "hburst", "hprot", "htrans[0]"]
reason = "the AHB slave decodes a 4 KB register window, takes single transfers of any burst type and protection, and tells a transfer from idle and busy by htrans[1] alone"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.reg_request", "u_regs.core_ready", "u_regs.reg_acknowledge"]
reason = "the register access handshake between hclk and core_clk: request and acknowledge levels cross through two registers each way"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.reg_write", "u_ahb.reg_write_data", "u_ahb.reg_address", "u_regs.reg_read_data"]
reason = "the access's direction, address and write data are held from before the request toggles until its acknowledge returns, and the read data from before the acknowledge toggles until the next request; each side loads them only on its synchronized handshake"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*", "tx_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n", "u_lane*.tx_rst_n"]
modes = ["func"]
reason = "the lanes' reset pins go straight to their own reset synchronizers, which the lane's run checks as reset crossings"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-register reset synchronizer in the domain that it clears"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data reaches the lanes' chains only while scan_en shifts them, with every domain clocked from core_clk"
