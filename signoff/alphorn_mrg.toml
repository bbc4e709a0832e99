# Alphorn-MRG sign-off configuration

include = "signoff/alphorn_mrg.limits.toml"
design = "design.json"

# The block is large for one flat run, so every tool gets four times its usual time
patience = 4

# The AXI clock is divided from the core clock outside the block and edge-aligned with it.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories and the sensor

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "sram_1r1w_128x64"
lef = "views/sram_1r1w_128x64.lef"
lib = { typical = "views/sram_1r1w_128x64_tt.lib" }
model = ["models/sram_1r1w_128x64.v"]
gds = "build/flow/views/sram_1r1w_128x64.gds"

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["models/thermal_droop_sensor.v"]
gds = "build/flow/views/thermal_droop_sensor.gds"

# Macro power for the drop analysis, at the 0.70 V typical corner

[power]
macro_mw.fakeram_256x64 = 2.8
macro_mw.sram_1r1w_128x64 = 2.1
macro_mw.thermal_droop_sensor = 0.35

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.code_toggle"]
stages = 4
reason = "the sensor's code strobe, synchronized into axi_clk through four stages"

[[crossing]]
scheme = "qualified"
from = ["u_sensor.code"]
reason = "the code register loads only when the toggle's change leaves its four-stage synchronizer, at least 5.33 ns after the toggle could first be sampled, so after the code has settled"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.droop"]
reason = "the droop alarm has no clock and reaches the status register through a synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n", "pix_rst_n"]
modes = ["func"]
reason = "each reset pin enters its domain through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n", "pix_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the reset pins on the shift clock"

# Ports that the design leaves constant or unread by its specification

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every register access, mapped or not, ends with the OKAY response"

[[allow]]
what = "unread_input"
names = ["cmt_data[39]", "cmt_data[40]", "cmt_data[41]", "cmt_data[42]", "cmt_data[43]", "cmt_data[44]", "cmt_data[45]", "cmt_data[46]", "cmt_data[47]", "cmt_data[48]", "cmt_data[49]", "cmt_data[50]", "cmt_data[51]", "cmt_data[52]", "cmt_data[53]", "cmt_data[54]", "cmt_data[55]", "cmt_data[56]", "cmt_data[57]", "cmt_data[58]", "cmt_data[59]", "cmt_data[60]", "cmt_data[61]", "cmt_data[62]", "cmt_data[63]"]
reason = "reserved bits of the commit beat, which the interface asks the sender to drive low"

[[allow]]
what = "unread_input"
names = ["hyp0_data[37]", "hyp0_data[38]", "hyp0_data[39]", "hyp0_data[40]", "hyp0_data[41]", "hyp0_data[42]", "hyp0_data[43]", "hyp0_data[44]", "hyp0_data[45]", "hyp0_data[46]", "hyp0_data[47]", "hyp1_data[37]", "hyp1_data[38]", "hyp1_data[39]", "hyp1_data[40]", "hyp1_data[41]", "hyp1_data[42]", "hyp1_data[43]", "hyp1_data[44]", "hyp1_data[45]", "hyp1_data[46]", "hyp1_data[47]"]
reason = "reserved bits of the hypothesis request"

[[allow]]
what = "unread_input"
names = ["hyp0_data[26]", "hyp0_data[27]", "hyp0_data[28]", "hyp0_data[29]", "hyp0_data[30]", "hyp0_data[31]", "hyp1_data[26]", "hyp1_data[27]", "hyp1_data[28]", "hyp1_data[29]", "hyp1_data[30]", "hyp1_data[31]"]
reason = "the QT and MTT depths of a request travel with it for the mode decision, and no merge rule reads them"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the registers are 32-bit words at word addresses, and the slave grants every protection level"

# Scan chains and their enable exist only in the layout

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their 32 chains are inserted after the floorplan, and test_mode opens the clock gates and bypasses the reset synchronizers"

# The committed macro views equal those that their generator writes afresh

[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"
