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
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["model/fakeregfile_64x64.sv"]

[[macro]]
name = "pim_partition"
lef = "build/pim_partition/views/pim_partition.lef"
lib = { slow = "build/pim_partition/views/pim_partition_SS.lib", typical = "build/pim_partition/views/pim_partition_TT.lib", fast = "build/pim_partition/views/pim_partition_FF.lib" }
gds = "build/pim_partition/final.gds"
