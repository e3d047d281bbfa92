include = ["signoff/umber_srr.limits.toml", "signoff/umber_srr.bumps.toml"]
design = "design.json"

[files]
synth = "build/umber_srr/synth.v"
def = "build/umber_srr/final.def"
gds = "build/umber_srr/final.gds"

# The store banks and the pipes' register files have one typical view each.
# The flow's run-time copies drop their internal power, which the locked
# macro_mw replaces.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# The pipe is a hardened block. Its views come from its own layout: the
# abstract and one timing model a corner, written without input drivers.
[[macro]]
name = "srr_pipe"
lef = "build/views/srr_pipe.lef"
lib = { slow = "build/views/srr_pipe.slow.lib", typical = "build/views/srr_pipe.typical.lib", fast = "build/views/srr_pipe.fast.lib" }
gds = "build/srr_pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/umber_srr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/umber_srr.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/umber_srr.bist.sdc"]

# resets
[[crossing]]
scheme = "other"
from = ["trst_n", "prst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives both resets on tclk"

[[crossing]]
scheme = "reset"
from = ["trst_n", "prst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer in each clock domain"

# APB bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle*", "u_apb_bridge.acknowledge_toggle*", "u_control_regs.ready$*"]
reason = "request and acknowledge toggles and the ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write*", "u_apb_bridge.request_address*", "u_apb_bridge.request_data*"]
reason = "request words held in pclk registers, taken into tclk by the clock gate that the synchronized request toggle opens"

[[crossing]]
scheme = "qualified"
from = ["u_control_regs.response_error*"]
reason = "response flag held in a tclk register, taken into pclk once the synchronized acknowledge toggle arrives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's own chains after the floorplan; the RTL ties those outputs low"
