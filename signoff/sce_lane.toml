include = "signoff/sce_lane.limits.toml"
design = "designs/sce_lane.json"

[files]
synth = "build/syn/sce_lane/synth.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_lane.shift.sdc"]

# the top's SRAMs, for the bench in which the lane is tested where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# port budgets, derived from the top's in the lane's constraints
[[timing.port]]
name = ["tap*", "strobe"]
modes = ["func"]
input_ns = [0.3, 0.6]
against = "pin"

[[timing.port]]
name = ["wp_hit*"]
modes = ["func"]
output_ns = [0.0, 0.665]

[[timing.port]]
name = ["rb_load", "rb_start"]
modes = ["func"]
input_ns = [-0.07, 0.69]

[[timing.port]]
name = ["rb_ready", "rb_valid", "rb_last", "rb_data*"]
modes = ["func"]
output_ns = [-0.07, 0.84]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.full", "u_capture.flush_req"]
reason = "transfer and flush requests into swp_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_chain.taken", "u_chain.flush_ack"]
reason = "transfer and flush acknowledges into lane_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_capture.g_shadow*", "u_capture.shadow_tag"]
reason = "the shadow holds still until taken returns, and the chain loads it only on full after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "configuration request from the top's APB block on apb_clk"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "held by the requester from before cfg_req rises, and sampled only once the synchronized request is seen"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "scan_mode and scan_en change only while every functional domain is in reset"

[[crossing]]
scheme = "other"
from = ["lane_rst_n", "swp_rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers are held by their resets and are on no chain"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n", "swp_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the domain's reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
