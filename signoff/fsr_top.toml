include = "signoff/fsr_top.limits.toml"
design = "designs/fsr_top.json"
patience = 4

[files]
synth = "build/fsr_top/results/asap7/fsr_top/base/1_2_yosys.v"
odb = "build/fsr_top/results/asap7/fsr_top/base/6_final.odb"
gds = "build/fsr_top/results/asap7/fsr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scan_en_idle.sdc", "constraints/fsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsr_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fsr_slice"
lef = "build/fsr_slice/views/fsr_slice.lef"
gds = "build/fsr_slice/results/asap7/fsr_slice/base/6_final.gds"
lib = { slow = "build/fsr_slice/views/fsr_slice_slow.lib", typical = "build/fsr_slice/views/fsr_slice_typical.lib", fast = "build/fsr_slice/views/fsr_slice_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets are asserted from outside at any time and pass through their own two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in test mode the raw reset ports bypass the synchronizers, and the tester drives them on its own timing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within it is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]"]
reason = "access does not depend on the protection type, which the interface ignores"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable field lies in bits 3 to 0 of byte 0 (CONTROL and COUNTER_CLEAR), so only wstrb[0] and wdata[3:0] are read"