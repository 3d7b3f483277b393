include = "signoff/cgra_tile.limits.toml"
design = "design.json"

[files]
synth = "build/flow/cgra_tile/results/asap7/cgra_tile/base/1_2_yosys.v"
odb = "build/flow/cgra_tile/results/asap7/cgra_tile/base/6_final.odb"
gds = "build/flow/cgra_tile/results/asap7/cgra_tile/base/6_final.gds"

# SRAMs of the tile and of the clusters, and the hardened cluster with the
# views that its own run writes
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "cgra_cluster"
lef = "build/flow/cgra_cluster/results/asap7/cgra_cluster/base/cgra_cluster.lef"
gds = "build/flow/cgra_cluster/results/asap7/cgra_cluster/base/6_final.gds"
lib = { slow = "build/flow/cgra_cluster/results/asap7/cgra_cluster/base/cgra_cluster_slow.lib", typical = "build/flow/cgra_cluster/results/asap7/cgra_cluster/base/cgra_cluster_typ.lib", fast = "build/flow/cgra_cluster/results/asap7/cgra_cluster/base/cgra_cluster_fast.lib" }

# The SoC's bumps stand on a 40 um grid from the die origin, VDD and VSS in a
# checkerboard. Each feeds its net's M9 strap at three points under its 16 um pad,
# and the top row at 260 um at the two points that lie inside the die.
[power]
sources.VDD = [
  ["M9", 23.2, 14], ["M9", 23.2, 20], ["M9", 23.2, 26],
  ["M9", 23.2, 94], ["M9", 23.2, 100], ["M9", 23.2, 106],
  ["M9", 23.2, 174], ["M9", 23.2, 180], ["M9", 23.2, 186],
  ["M9", 23.2, 254], ["M9", 23.2, 260],
  ["M9", 63.2, 54], ["M9", 63.2, 60], ["M9", 63.2, 66],
  ["M9", 63.2, 134], ["M9", 63.2, 140], ["M9", 63.2, 146],
  ["M9", 63.2, 214], ["M9", 63.2, 220], ["M9", 63.2, 226],
  ["M9", 103.2, 14], ["M9", 103.2, 20], ["M9", 103.2, 26],
  ["M9", 103.2, 94], ["M9", 103.2, 100], ["M9", 103.2, 106],
  ["M9", 103.2, 174], ["M9", 103.2, 180], ["M9", 103.2, 186],
  ["M9", 103.2, 254], ["M9", 103.2, 260],
  ["M9", 143.2, 54], ["M9", 143.2, 60], ["M9", 143.2, 66],
  ["M9", 143.2, 134], ["M9", 143.2, 140], ["M9", 143.2, 146],
  ["M9", 143.2, 214], ["M9", 143.2, 220], ["M9", 143.2, 226],
  ["M9", 183.2, 14], ["M9", 183.2, 20], ["M9", 183.2, 26],
  ["M9", 183.2, 94], ["M9", 183.2, 100], ["M9", 183.2, 106],
  ["M9", 183.2, 174], ["M9", 183.2, 180], ["M9", 183.2, 186],
  ["M9", 183.2, 254], ["M9", 183.2, 260],
  ["M9", 223.2, 54], ["M9", 223.2, 60], ["M9", 223.2, 66],
  ["M9", 223.2, 134], ["M9", 223.2, 140], ["M9", 223.2, 146],
  ["M9", 223.2, 214], ["M9", 223.2, 220], ["M9", 223.2, 226],
  ["M9", 263.2, 14], ["M9", 263.2, 20], ["M9", 263.2, 26],
  ["M9", 263.2, 94], ["M9", 263.2, 100], ["M9", 263.2, 106],
  ["M9", 263.2, 174], ["M9", 263.2, 180], ["M9", 263.2, 186],
  ["M9", 263.2, 254], ["M9", 263.2, 260],
  ["M9", 303.2, 54], ["M9", 303.2, 60], ["M9", 303.2, 66],
  ["M9", 303.2, 134], ["M9", 303.2, 140], ["M9", 303.2, 146],
  ["M9", 303.2, 214], ["M9", 303.2, 220], ["M9", 303.2, 226],
]
sources.VSS = [
  ["M9", 15.2, 54], ["M9", 15.2, 60], ["M9", 15.2, 66],
  ["M9", 15.2, 134], ["M9", 15.2, 140], ["M9", 15.2, 146],
  ["M9", 15.2, 214], ["M9", 15.2, 220], ["M9", 15.2, 226],
  ["M9", 55.2, 14], ["M9", 55.2, 20], ["M9", 55.2, 26],
  ["M9", 55.2, 94], ["M9", 55.2, 100], ["M9", 55.2, 106],
  ["M9", 55.2, 174], ["M9", 55.2, 180], ["M9", 55.2, 186],
  ["M9", 55.2, 254], ["M9", 55.2, 260],
  ["M9", 95.2, 54], ["M9", 95.2, 60], ["M9", 95.2, 66],
  ["M9", 95.2, 134], ["M9", 95.2, 140], ["M9", 95.2, 146],
  ["M9", 95.2, 214], ["M9", 95.2, 220], ["M9", 95.2, 226],
  ["M9", 135.2, 14], ["M9", 135.2, 20], ["M9", 135.2, 26],
  ["M9", 135.2, 94], ["M9", 135.2, 100], ["M9", 135.2, 106],
  ["M9", 135.2, 174], ["M9", 135.2, 180], ["M9", 135.2, 186],
  ["M9", 135.2, 254], ["M9", 135.2, 260],
  ["M9", 175.2, 54], ["M9", 175.2, 60], ["M9", 175.2, 66],
  ["M9", 175.2, 134], ["M9", 175.2, 140], ["M9", 175.2, 146],
  ["M9", 175.2, 214], ["M9", 175.2, 220], ["M9", 175.2, 226],
  ["M9", 215.2, 14], ["M9", 215.2, 20], ["M9", 215.2, 26],
  ["M9", 215.2, 94], ["M9", 215.2, 100], ["M9", 215.2, 106],
  ["M9", 215.2, 174], ["M9", 215.2, 180], ["M9", 215.2, 186],
  ["M9", 215.2, 254], ["M9", 215.2, 260],
  ["M9", 255.2, 54], ["M9", 255.2, 60], ["M9", 255.2, 66],
  ["M9", 255.2, 134], ["M9", 255.2, 140], ["M9", 255.2, 146],
  ["M9", 255.2, 214], ["M9", 255.2, 220], ["M9", 255.2, 226],
  ["M9", 295.2, 14], ["M9", 295.2, 20], ["M9", 295.2, 26],
  ["M9", 295.2, 94], ["M9", 295.2, 100], ["M9", 295.2, 106],
  ["M9", 295.2, 174], ["M9", 295.2, 180], ["M9", 295.2, 186],
  ["M9", 295.2, 254], ["M9", 295.2, 260],
]

[[mode]]
name = "func"
sdc = ["constraints/cgra_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_tile_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The tile is built on these views of the cluster. They come from the
# cluster's own abstract, or from the tile's early copy until that exists.
[[macro]]
name = "cgra_cluster"
lef = "build/flow/cgra_tile/cluster_views/results/asap7/cgra_cluster/base/cgra_cluster.lef"
gds = "build/flow/cgra_cluster/results/asap7/cgra_cluster/base/6_final.gds"
lib = { slow = "build/flow/cgra_tile/cluster_views/results/asap7/cgra_cluster/base/cgra_cluster_slow.lib", typical = "build/flow/cgra_tile/cluster_views/results/asap7/cgra_cluster/base/cgra_cluster_typ.lib", fast = "build/flow/cgra_tile/cluster_views/results/asap7/cgra_cluster/base/cgra_cluster_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and the tile's own chains are stitched after global placement, so scan_out[6:0] is rewired from its tie-off"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored (interface specification, APB)"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_sync_n = test_mode ? rst_async_n : stage2;"]
reason = "test_mode bypasses the reset synchronizer for scan test only, and functional benches hold it low"

# Crossings between clk and apb_clk, and the asynchronous resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "apb_rst_n"]
reason = "in shift mode test_mode bypasses both reset synchronizers, so each reset drives its domain's clears directly and is held inactive while the chains shift"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset asserts asynchronously into a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "the APB reset asserts asynchronously into a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_cfg_bus.acknowledge", "config_rst_n"]
reason = "the APB request, the core acknowledge and the core running flag each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_write"]
reason = "held stable while the request is high, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bus.response_data"]
reason = "held stable while the acknowledge is high, and taken by the APB side only after the synchronized acknowledge"
