include = "signoff/bursa_lane.limits.toml"
design = "designs/bursa_lane.json"

[files]
synth = "build/bursa_lane/synth.v"
odb = "build/bursa_lane/final.odb"
gds = "build/bursa_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bursa_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bursa_lane.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL drives scan_out low"

# Chains that pass from one clock tree to another do so through a lockup
# latch, open while the launching clock is low.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock trees"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
reason = "FIFO pointers cross in Gray code through two registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_capture.overflow_toggle", "u_tx_launch.underrun_toggle"]
reason = "receive overflow and transmit underrun events reach core_clk as toggles through two registers"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.memory", "u_tx_fifo.memory"]
reason = "a FIFO entry is read only after the write pointer that covers it has crossed, and it stays unchanged until the read pointer has crossed back"

# Shift has no reset entry of its own, because test_mode holds every reset
# synchronizer released and the reset pins reach no register there.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-register reset synchronizer in every domain that it clears"

# PORT BUDGETS
# Every port is driven by a BUFx4 and loads 4 fF, as at the top's side of the
# boundary.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Both levels register the core-side buses at the boundary. The top's side
# takes 550 ps of the period and the lane keeps the rest.
[[timing.port]]
name = ["tx_entry_valid", "tx_entry_data*", "tx_entry_start", "tx_entry_cal", "tx_entry_cr", "tx_entry_ca", "lane_config_*", "scan_in*"]
modes = ["func"]
input_ns = [0.05, 0.55]

[[timing.port]]
name = ["rx_entry_*", "tx_entry_ready", "lane_status_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# Shift: scan and the static ports, against the 10 ns test clock.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode", "tx_entry_valid", "tx_entry_data*", "tx_entry_start", "tx_entry_cal", "tx_entry_cr", "tx_entry_ca", "lane_config_*", "core_rst_n", "tx_rst_n", "rx_rst_n", "rx_data*", "rx_fclk", "tx_clk"]
modes = ["shift"]
input_ns = [0.0, 2.0]
optional = true

[[timing.port]]
name = ["scan_out*", "rx_entry_*", "tx_entry_ready", "lane_status_*", "tx_data*", "tx_fclk"]
modes = ["shift"]
output_ns = [0.0, 2.0]
optional = true

# MACROS OF THE BENCH
# The lane is simulated inside the top, so the top's memories need models here.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
