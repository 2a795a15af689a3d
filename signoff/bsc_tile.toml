# Knysna-BSC lane tile

include = "signoff/bsc_tile.limits.toml"
design = "designs/bsc_tile.json"

[files]
synth = "build/tile/synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsc_tile_shift.sdc"]

# Scan ports
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Lane inputs and codes
# The top launches every input and captures every code in its own
# registers, with at most 35% of the period on its side.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin after the floorplan and stitches the chain after placement"
