include = "signoff/pim_partition.limits.toml"
design = "designs/pim_partition.json"
# about 100,000 placed cells at each level, so every tool gets four times its usual time
patience = 4

[files]
synth = "build/pim_partition/synth.v"
odb = "build/pim_partition/final.odb"
gds = "build/pim_partition/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops, and their chains are stitched by location after global placement and again by clock leaf after the tree"

[[mode]]
name = "func"
sdc = ["constraints/pim_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pim_partition.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/regfile_views/fakeregfile_64x64_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "build/regfile_views/fakeregfile_64x64_FF.lib" }
model = ["model/fakeregfile_64x64.sv"]

# port budgets at the partition's pins, derived from the top's in the flow document
[[timing.port]]
name = "pc_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["issue_*", "done_*", "red_*", "slide_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "constant_output"
names = ["pc_req_addr[0]", "pc_req_addr[1]", "pc_req_addr[28]", "pc_req_addr[29]", "pc_req_addr[56]", "pc_req_addr[57]", "pc_req_addr[84]", "pc_req_addr[85]"]
reason = "bits 1:0 of each pseudo-channel's request address carry the pseudo-channel number, which is fixed for each port"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_row_hit", "u_ring_node.u_status_snapshot.acknowledge", "u_ring_node.u_status_snapshot.request"]
reason = "single-bit levels, each into a two-stage pim_sync: the ring's row-hit setting and the status snapshot's request and acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the partition's registered core reset enters the ring node's two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status_snapshot.snapshot"]
to = ["u_ring_node.ring_status"]
reason = "the snapshot holds from the core's capture until the next request, and ring_status loads it only while the request and the synchronized acknowledge agree"
