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

# The functional mode does not time scan_in (feshie_scl.sdc), so the ports count as
# asynchronous inputs there.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan inputs, captured only through SI pins while scan_en is high, which the functional mode holds low; the scan check of the final netlists fails if a scan_in port reaches any other pin"

# Clock-domain crossings between cfg_clk and isp_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.coef_ack", "u_cdc.commit_done", "u_cdc.commit_seen", "u_input.flag_error", "u_input.frame_active", "u_regs.coef_req", "u_regs.commit_hold", "u_regs.commit_req"]
reason = "four-phase request and acknowledge levels, commit handshake and status bits, each through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_isp_reset.u_sync.q"]
reason = "the synchronised isp reset, read on cfg_clk as the isp-in-reset status through a synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.coef_result"]
to = ["u_regs.coef_rdata"]
reason = "coefficient read data, held on isp_clk from before the acknowledge rises until the request falls, and loaded on cfg_clk once the synchronised acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.commit_set"]
to = ["u_cdc.offered_set", "u_cdc.offered_last_beat", "u_cdc.offered_last_row"]
reason = "committed register set, frozen on cfg_clk while it is offered, and copied with its sizes on isp_clk through commit_clk, whose enable is the first cycle of the synchronised commit request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.coef_phase", "u_regs.coef_op"]
to = ["u_cdc.cmd_phase", "u_cdc.cmd_op"]
reason = "coefficient command, held on cfg_clk while the request is high, and loaded on isp_clk once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.coef_data", "u_regs.coef_part"]
to = ["u_cdc.cmd_data", "u_cdc.cmd_part"]
reason = "coefficient data and part, loaded on cfg_clk when the command is accepted and held until its request falls, and captured on isp_clk through capture_clk, whose enable follows the synchronised request"
