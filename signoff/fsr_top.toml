include = "signoff/fsr_top.limits.toml"
design = "designs/fsr_top.json"
patience = 4

# Top and slice builds
# The top flow writes its results under build/fsr_top. Give other folders
# with -D top=... -D slice=...
[vars]
top = "build/fsr_top/results/asap7/fsr_top/base"
slice = "build/fsr_slice"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# Release 1.5 area and power targets
# Release 1.4's top had 2,690.2 um2 of its own standard cells and drew
# 322.70 mW with its slices on the workload (runs/breakdown_1_4.rst).
[[goal]]
figure = "cell_area_um2"
max = 2650

[[goal]]
figure = "power_mw"
max = 322.69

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
lef = "$slice/views/fsr_slice.lef"
gds = "$slice/results/asap7/fsr_slice/base/6_final.gds"
lib = { slow = "$slice/views/fsr_slice_slow.lib", typical = "$slice/views/fsr_slice_typical.lib", fast = "$slice/views/fsr_slice_fast.lib" }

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

# Faults in the full history and ID logic
[[fault]]
name = "history_axi_edges_only"
patch = "tests/cases/faults/history_axi_edges_only.patch"
fails = "bench"

[[fault]]
name = "history_axi_reset_clears"
patch = "tests/cases/faults/history_axi_reset_clears.patch"
fails = "bench"

[[fault]]
name = "history_bit_order"
patch = "tests/cases/faults/history_bit_order.patch"
fails = "bench"

[[fault]]
name = "history_clear_ignored"
patch = "tests/cases/faults/history_clear_ignored.patch"
fails = "bench"

[[fault]]
name = "history_clear_next_slice"
patch = "tests/cases/faults/history_clear_next_slice.patch"
fails = "bench"

[[fault]]
name = "history_clear_one_edge"
patch = "tests/cases/faults/history_clear_one_edge.patch"
fails = "bench"

[[fault]]
name = "history_core_reset_kept"
patch = "tests/cases/faults/history_core_reset_kept.patch"
fails = "bench"

[[fault]]
name = "history_never_set"
patch = "tests/cases/faults/history_never_set.patch"
fails = "bench"

[[fault]]
name = "history_no_hold"
patch = "tests/cases/faults/history_no_hold.patch"
fails = "bench"

[[fault]]
name = "history_set_wins"
patch = "tests/cases/faults/history_set_wins.patch"
fails = "bench"

[[fault]]
name = "id_revision_old"
patch = "tests/cases/faults/id_revision_old.patch"
fails = "bench"
