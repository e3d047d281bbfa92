include = "signoff/srr_pipe.limits.toml"
design = "designs/srr_pipe.json"

[files]
synth = "build/srr_pipe/synth.v"
def = "build/srr_pipe/final.def"
gds = "build/srr_pipe/final.gds"

# The register file has one typical view. The flow's run-time copy drops its
# internal power, which the locked macro_mw replaces.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/srr_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srr_pipe.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/srr_pipe.bist.sdc"]

# port budgets of the partition, from the plan's section Budgets
[[timing.port]]
name = ["qin_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["qout_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after the floorplan; the RTL ties scan_out low"
