include = "signoff/sce_top.limits.toml"
design = "design.json"
# The timing audits of the routed top (sdc, exceptions, clocks, constrained)
# search from each of the top's 13,000 ports on its own, before and after the
# path exceptions. On top R11 one such search takes 0.39 to 0.46 s in func mode
# and 0.53 to 0.56 s in shift mode at SS, so the func audit took 139 minutes and
# the shift audit had not ended at 180 (run record ci_time). Every time-out is
# multiplied by five.
patience = 5

[files]
synth = "build/syn/sce_top/synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "sce_lane"
lef = "build/lane/sce_lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/sce_lane_slow.lib", typical = "build/lane/sce_lane_typical.lib", fast = "build/lane/sce_lane_fast.lib" }

# The macros' Liberty clock energy comes on top of these figures, so the wrappers gate every bank's clocks.
[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram_256x128 = 3.0 }

# crossings
[[crossing]]
scheme = "other"
from = ["u_apb.target*.u_source.cfg_req", "u_apb.link_write", "u_apb.link_addr", "u_apb.link_wdata"]
to = ["u_lane_*.cfg_req", "u_lane_*.cfg_write", "u_lane_*.cfg_addr", "u_lane_*.cfg_wdata"]
reason = "the lane synchronizes cfg_req and samples the held fields behind it, which the lane's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["swp_rst_n", "lane_rst_n_*"]
to = ["u_lane_*.swp_rst_n", "u_lane_*.lane_rst_n"]
reason = "the lane releases its resets through its own reset synchronizers, which the lane's own sign-off checks"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane_*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en holds every scan multiplexer on its functional input, so the lanes never take scan_in"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.target*.u_source.cfg_req"]
reason = "configuration request from apb_clk into the sweeper's register target on swp_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.link_write", "u_apb.link_addr", "u_apb.link_wdata"]
reason = "held by the requester from before cfg_req rises, and sampled only once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_sweeper.u_regs.u_cfg_target.cfg_ack", "u_lane_*.cfg_ack"]
reason = "configuration acknowledge back to apb_clk through a two-flop synchronizer in each requester"

[[crossing]]
scheme = "qualified"
from = ["u_sweeper.u_regs.u_cfg_target.cfg_rdata", "u_lane_*.cfg_rdata"]
reason = "read byte held while cfg_ack is high, and taken only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "scan_mode and scan_en change only while every functional domain is in reset"

[[crossing]]
scheme = "other"
from = ["swp_rst_n", "xbar_rst_n", "apb_rst_n", "lane_rst_n_*"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers and the APB block's reset observers are held by their resets and are on no chain"

[[crossing]]
scheme = "reset"
from = ["swp_rst_n", "xbar_rst_n", "apb_rst_n", "lane_rst_n_*"]
modes = ["func"]
reason = "asserted asynchronously, released through the domain's reset synchronizer, and seen by the APB block through an observer of its own"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, so the two low address bits are not decoded (interface, register map)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
