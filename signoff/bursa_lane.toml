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
