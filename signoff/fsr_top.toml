include = "signoff/fsr_top.limits.toml"
design = "designs/fsr_top.json"
patience = 4

[files]
synth = "build/fsr_top/results/asap7/fsr_top/base/1_2_yosys.v"
odb = "build/fsr_top/results/asap7/fsr_top/base/6_final.odb"
gds = "build/fsr_top/results/asap7/fsr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsr_top_func.sdc"]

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
names = ["wave0_data[44]", "wave0_data[48]", "wave0_data[101]", "wave0_data[150]", "wave1_data[44]", "wave1_data[48]", "wave1_data[101]", "wave1_data[150]", "wave2_data[44]", "wave2_data[48]", "wave2_data[101]", "wave2_data[150]", "wave3_data[44]", "wave3_data[48]", "wave3_data[101]", "wave3_data[150]"]
reason = "lane b of a wave port carries only pixels of bank b = {pixel_y[0], pixel_x[0]}, and an invalid lane is all zero, so those four low pixel bits are always 0"
