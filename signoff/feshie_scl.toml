include = "signoff/feshie_scl.limits.toml"
design = "designs/feshie_scl.json"
patience = 4

# The routed lane's views; CI's early run, before the lane is routed, names the placed lane's
[vars]
lane_views = "build/flow/scl_lane/results/asap7/scl_lane/base/views_final"

[files]
synth = "build/flow/feshie_scl/results/asap7/feshie_scl/base/1_2_yosys.v"
odb = "build/flow/feshie_scl/results/asap7/feshie_scl/base/6_final.odb"
gds = "build/flow/feshie_scl/results/asap7/feshie_scl/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "scl_lane"
lef = "$lane_views/scl_lane.lef"
gds = "build/flow/scl_lane/results/asap7/scl_lane/base/6_final.gds"
lib = { slow = "$lane_views/scl_lane_slow.lib", typical = "$lane_views/scl_lane_typical.lib", fast = "$lane_views/scl_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/feshie_scl.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/feshie_scl.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
