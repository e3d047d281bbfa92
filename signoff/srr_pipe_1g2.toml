include = ["signoff/srr_pipe_1g2.limits.toml"]
design = "build/1g2/designs/srr_pipe.json"

# The 1.2 GHz grade of release 1.2's design: the memory test change's patched
# RTL and benches with the bench at the grade's period (make
# grade-1g2-designs), and the grade's netlist and layout (make
# grade-1g2-layouts).

[files]
synth = "build/1g2/srr_pipe/synth.v"
def = "build/1g2/srr_pipe/final.def"
gds = "build/1g2/srr_pipe/final.gds"

# The grade takes release 1.2's slot: its outline, pins and pin order.
[frozen]
start = "build/recover/srr_pipe/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a new layout of release 1.2's design in the same outline, with the same pins"

# The register file has one typical view. The flow's run-time copy drops its
# internal power, which the locked macro_mw replaces.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/1g2/views/fakeregfile_128x64.lib" }
model = ["build/mbist/src/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["grade/1g2/constraints/srr_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srr_pipe.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["grade/1g2/constraints/srr_pipe.bist.sdc"]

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
input_ns = [0.0, 0.4165]
output_ns = [0.0, 0.4165]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The footprint takes each texel column as ((u_m - 0x80) >>> 8) with
# u_m = u >> m, and each row likewise from v (interface specification,
# section Footprint), so bits 6:0 of every pixel's u and v, below half a
# texel, never reach a register.
[[allow]]
what = "unread_input"
names = [
    "qin_data[0]", "qin_data[1]", "qin_data[2]", "qin_data[3]", "qin_data[4]", "qin_data[5]", "qin_data[6]", "qin_data[24]",
    "qin_data[25]", "qin_data[26]", "qin_data[27]", "qin_data[28]", "qin_data[29]", "qin_data[30]", "qin_data[56]", "qin_data[57]",
    "qin_data[58]", "qin_data[59]", "qin_data[60]", "qin_data[61]", "qin_data[62]", "qin_data[80]", "qin_data[81]", "qin_data[82]",
    "qin_data[83]", "qin_data[84]", "qin_data[85]", "qin_data[86]", "qin_data[112]", "qin_data[113]", "qin_data[114]", "qin_data[115]",
    "qin_data[116]", "qin_data[117]", "qin_data[118]", "qin_data[136]", "qin_data[137]", "qin_data[138]", "qin_data[139]", "qin_data[140]",
    "qin_data[141]", "qin_data[142]", "qin_data[168]", "qin_data[169]", "qin_data[170]", "qin_data[171]", "qin_data[172]", "qin_data[173]",
    "qin_data[174]", "qin_data[192]", "qin_data[193]", "qin_data[194]", "qin_data[195]", "qin_data[196]", "qin_data[197]", "qin_data[198]",
]
reason = "the footprint reads u and v from bit 7, the half texel, upwards, so bits 6:0 of each pixel's u and v reach no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after the floorplan; the RTL ties scan_out low"

# targets of the change, from the bist run (interface specification, section
# Memory BIST and table Cycle counts of reset, sweep and BIST)
[[goal]]
figure = "bench_faults_escaped"
max = 0

[[goal]]
figure = "bench_bist_cycles"
max = 11660
