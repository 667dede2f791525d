include = ["signoff/pim_top.limits.toml", "signoff/pim_top.power.toml"]
design = "designs/pim_top.json"
# about 100,000 placed cells at each level, so every tool gets four times its usual time
patience = 4

[files]
synth = "build/pim_top/synth.v"
odb = "build/pim_top/final.odb"
gds = "build/pim_top/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops, and their chains are stitched by location after global placement and again by clock leaf after the tree"

[[mode]]
name = "func"
sdc = ["constraints/pim_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pim_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/regfile_views/fakeregfile_64x64_SS.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "build/regfile_views/fakeregfile_64x64_FF.lib" }
model = ["model/fakeregfile_64x64.sv"]

[[macro]]
name = "pim_partition"
lef = "build/pim_partition/views/pim_partition.lef"
lib = { slow = "build/pim_partition/views/pim_partition_SS.lib", typical = "build/pim_partition/views/pim_partition_TT.lib", fast = "build/pim_partition/views/pim_partition_FF.lib" }
gds = "build/pim_partition/final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_status_snapshot.acknowledge", "u_ring_master.u_status_snapshot.request"]
reason = "single-bit levels of the ring master's status handshake, each into a two-stage pim_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n"]
reason = "the synchronised core reset, read by the ring as a status bit through a two-stage pim_sync in the ring master"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_status_snapshot.snapshot"]
reason = "the core's idle status held in snapshot, loaded by the ring only when its request and the synchronised acknowledge agree (pim_status_snapshot's four-phase handshake)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_n", "u_core_reset_sync.stages"]
modes = ["func"]
reason = "the core reset port enters the top's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset_n", "u_ring_reset_sync.stages"]
modes = ["func"]
reason = "the ring reset port enters the top's two-stage reset synchronizer"
