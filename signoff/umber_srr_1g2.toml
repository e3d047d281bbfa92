include = ["signoff/umber_srr_1g2.limits.toml", "signoff/umber_srr.bumps.toml"]
design = "build/1g2/design.json"

# The 1.2 GHz grade of release 1.2's design: the memory test change's patched
# RTL and benches with the bench at the grade's period (make
# grade-1g2-designs), and the grade's netlist and layout on the grade pipe's
# views (make grade-1g2-layouts).

[files]
synth = "build/1g2/umber_srr/synth.v"
def = "build/1g2/umber_srr/final.def"
gds = "build/1g2/umber_srr/final.gds"

# The grade takes release 1.2's slot: its outline, pins and pin order.
[frozen]
start = "build/recover/umber_srr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a new layout of release 1.2's design in the same outline, with the same pins"

# The store banks and the pipes' register files have one typical view each.
# The flow's run-time copies drop their internal power, which the locked
# macro_mw replaces.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/1g2/views/fakeram_256x128.lib" }
model = ["build/mbist/src/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/1g2/views/fakeregfile_128x64.lib" }
model = ["build/mbist/src/models/fakeregfile_128x64.v"]

# The pipe is a hardened block. Its views come from its own layout: the
# abstract and one timing model a corner, written without input drivers.
[[macro]]
name = "srr_pipe"
lef = "build/1g2/views/srr_pipe.lef"
lib = { slow = "build/1g2/views/srr_pipe.slow.lib", typical = "build/1g2/views/srr_pipe.typical.lib", fast = "build/1g2/views/srr_pipe.fast.lib" }
gds = "build/1g2/srr_pipe/final.gds"
report = "build/signoff/srr_pipe_1g2.full/report.json"

[[mode]]
name = "func"
sdc = ["grade/1g2/constraints/umber_srr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/umber_srr.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["grade/1g2/constraints/umber_srr.bist.sdc"]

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

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = [
    "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
    "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
    "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "upd_data[89]", "upd_data[90]", "upd_data[91]", "upd_data[92]", "upd_data[93]",
    "upd_data[94]", "upd_data[95]", "upd_data[96]", "upd_data[97]", "upd_data[98]", "upd_data[99]", "upd_data[100]", "upd_data[101]",
    "upd_data[102]", "upd_data[103]", "upd_data[104]", "upd_data[105]", "upd_data[106]", "upd_data[107]", "upd_data[108]", "upd_data[109]",
    "upd_data[110]", "upd_data[111]", "upd_data[112]", "upd_data[113]", "upd_data[114]", "upd_data[115]", "upd_data[116]", "upd_data[117]",
    "upd_data[118]", "upd_data[119]", "upd_data[120]", "upd_data[121]", "upd_data[122]", "upd_data[123]", "upd_data[124]", "upd_data[125]",
    "upd_data[126]", "upd_data[127]",
]
reason = "a slot register holds 13 bits, so APB write data above bit 12 is ignored; update beat bits 127:89 are unused and must be zero (interface specification, sections Registers and Update beat)"

# scan and read-data paths between the clocks
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "bist"]
reason = "scan inputs reach only the scan flops' SI pins, which scan_en holds out of use in func and bist"

[[crossing]]
scheme = "static"
from = ["u_apb_bridge.pslverr_held"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "the last flop of the pclk chain drives scan_out[143] only as the chain's end, which is read in shift mode alone, on tclk"

[[crossing]]
scheme = "other"
from = ["u_control_regs.response_data"]
to = ["apb_prdata"]
reason = "read data stand still in tclk registers from before the acknowledge toggle is synchronized into pclk until the next transfer, and the APB master samples apb_prdata only with apb_pready"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's own chains after the floorplan; the RTL ties those outputs low"

# targets of the change, from the bist run (interface specification, section
# Memory BIST and table Cycle counts of reset, sweep and BIST)
[[goal]]
figure = "bench_faults_escaped"
max = 0

[[goal]]
figure = "bench_bist_cycles"
max = 11660
