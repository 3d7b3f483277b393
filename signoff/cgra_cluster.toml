include = "signoff/cgra_cluster.limits.toml"
design = "designs/cgra_cluster.json"

[files]
synth = "build/flow/cgra_cluster/results/asap7/cgra_cluster/base/1_2_yosys.v"
odb = "build/flow/cgra_cluster/results/asap7/cgra_cluster/base/6_final.odb"
gds = "build/flow/cgra_cluster/results/asap7/cgra_cluster/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# The tile's SRAMs, for the tile's bench that tests the cluster
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/cgra_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_cluster_shift.sdc"]

# Port budgets, derived in constraints/cgra_cluster.sdc
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "hdr_in_valid", "hdr_in_data", "hdr_in_desc", "hdr_out_ready", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [-0.025, 0.30]

[[timing.port]]
name = ["hdr_in_credit", "hdr_out_valid", "hdr_out_data", "hdr_out_meta", "cfg_rdata", "cfg_rvalid"]
modes = ["func"]
output_ns = [-0.030, 0.30]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "hdr_in_valid", "hdr_in_data", "hdr_in_desc", "hdr_out_ready", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]
modes = ["shift"]
input_ns = [-0.025, 4.0]

[[timing.port]]
name = ["hdr_in_credit", "hdr_out_valid", "hdr_out_data", "hdr_out_meta", "cfg_rdata", "cfg_rvalid"]
modes = ["shift"]
output_ns = [-0.030, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and are stitched after global placement, so scan_out is rewired from its tie-off"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the cluster has no asynchronous reset and no clock mux, so test mode has nothing to select inside it; the pin keeps the cluster's test interface the same as the tile's"
