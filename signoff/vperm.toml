include = ["signoff/vperm.limits.toml", "flow/top/power_sources.toml"]
design = "designs/vperm.json"

[files]
synth = "build/vperm/synth/vperm.v"
def = "build/vperm/final/vperm.def"
gds = "build/vperm/final/vperm.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

# The top is laid out with a copy of the tile's LEF whose obstructions stop
# at the tile's outline (tools/top.mk, top-tile-views); pins, timing views
# and layout are the tile's own.
[[macro]]
name = "vperm_tile"
lef = "build/vperm/tile_views/vperm_tile.lef"
gds = "build/vperm_tile/final/vperm_tile.gds"
lib = { slow = "build/vperm_tile/abstract/vperm_tile_SS.lib", typical = "build/vperm_tile/abstract/vperm_tile_TT.lib", fast = "build/vperm_tile/abstract/vperm_tile_FF.lib" }

# SCAN PORTS IN FUNCTIONAL MODE
# The chains carry no functional data, but their first and last flops are
# functional registers, so the scan ports keep the budget of the lsu_ ports
# beside them on the south edge, and every endpoint is timed.
[[timing.port]]
name = ["scan_in_i*", "scan_out_o*"]
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

# MODES
[[mode]]
name = "func"
sdc = ["sdc/vperm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/vperm.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL ties the top's scan outputs low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr_i[12]", "ahb_haddr_i[13]", "ahb_haddr_i[14]", "ahb_haddr_i[15]", "ahb_haddr_i[16]", "ahb_haddr_i[17]", "ahb_haddr_i[18]", "ahb_haddr_i[19]", "ahb_haddr_i[20]", "ahb_haddr_i[21]", "ahb_haddr_i[22]", "ahb_haddr_i[23]", "ahb_haddr_i[24]", "ahb_haddr_i[25]", "ahb_haddr_i[26]", "ahb_haddr_i[27]", "ahb_haddr_i[28]", "ahb_haddr_i[29]", "ahb_haddr_i[30]", "ahb_haddr_i[31]", "ahb_htrans_i[0]", "ahb_hburst_i", "ahb_hprot_i"]
reason = "the register port decodes only haddr[11:0], its 4 KiB window, takes NONSEQ and SEQ alike, and ignores burst and protection"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata_i[4]", "ahb_hwdata_i[5]", "ahb_hwdata_i[6]", "ahb_hwdata_i[7]", "ahb_hwdata_i[8]", "ahb_hwdata_i[9]", "ahb_hwdata_i[10]", "ahb_hwdata_i[11]", "ahb_hwdata_i[12]", "ahb_hwdata_i[13]", "ahb_hwdata_i[14]", "ahb_hwdata_i[15]", "ahb_hwdata_i[16]", "ahb_hwdata_i[17]", "ahb_hwdata_i[18]", "ahb_hwdata_i[19]", "ahb_hwdata_i[20]", "ahb_hwdata_i[21]", "ahb_hwdata_i[22]", "ahb_hwdata_i[23]", "ahb_hwdata_i[24]", "ahb_hwdata_i[25]", "ahb_hwdata_i[26]", "ahb_hwdata_i[27]", "ahb_hwdata_i[28]", "ahb_hwdata_i[29]", "ahb_hwdata_i[30]", "ahb_hwdata_i[31]"]
reason = "no register takes more than four bits of write data (CTRL, ERROR's write-1-to-clear bits); a write to CYCLES clears the counters whatever its data"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_ni", "hresetn_i"]
modes = ["func"]
reason = "asynchronous resets from outside the block, released by two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.req_q"]
to = ["u_regs.u_csr.u_req_sync.*"]
reason = "four-phase request from the fabric, taken by the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_csr.ack_q"]
to = ["u_regs.u_ahb.u_ack_sync.*"]
reason = "four-phase acknowledge from the core, taken by the fabric's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.index_q", "u_regs.u_ahb.write_q", "u_regs.u_ahb.wdata_q"]
reason = "address, direction and write data are loaded before the request rises and held until the acknowledge falls; the core reads them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_csr.rdata_q"]
reason = "read data is loaded before the acknowledge rises and held while it is high; the fabric takes it only when its synchronized acknowledge rises"
