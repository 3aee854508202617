include = "signoff/vperm_tile.limits.toml"
design = "designs/vperm_tile.json"

[[mode]]
name = "func"
sdc = ["sdc/vperm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/vperm_tile.shift.sdc"]

# Tile port budgets, derived from the block's in the specification (Tile port budgets)
[[timing.port]]
name = ["ex_*"]
modes = ["func"]
input_ns = [0.0, 0.474]
output_ns = [0.0, 0.474]

[[timing.port]]
name = ["lsu_*"]
modes = ["func"]
input_ns = [0.0, 0.552]
output_ns = [0.0, 0.552]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.506]
output_ns = [0.0, 0.506]

# Tied to constants at the top: the tie cells and their wires
[[timing.port]]
name = ["tile_id_i"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["ring_*", "xbar_*", "sts_*", "rst_ni", "scan_*", "test_mode_i"]
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[files]
synth = "build/vperm_tile/synth/vperm_tile.v"
def = "build/vperm_tile/final/vperm_tile.def"
gds = "build/vperm_tile/final/vperm_tile.gds"

# Scan flops are swapped in after the floorplan and stitched after global
# placement, so the RTL has the scan ports but no chains.
[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL ties scan_out_o low"
