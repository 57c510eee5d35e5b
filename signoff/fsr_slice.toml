include = "signoff/fsr_slice.limits.toml"
design = "designs/fsr_slice.json"

[files]
synth = "build/fsr_slice/results/asap7/fsr_slice/base/1_2_yosys.v"
odb = "build/fsr_slice/results/asap7/fsr_slice/base/6_final.odb"
gds = "build/fsr_slice/results/asap7/fsr_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scan_en_idle.sdc", "constraints/fsr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsr_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Slice port budgets, one set for all four placements
# The wave ports take the default entry.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["quad_*", "cfg_wave_beats*", "rst_n", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["event_*"]
modes = ["func"]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["wave_data[44]", "wave_data[48]", "wave_data[101]", "wave_data[150]"]
reason = "lane b carries only pixels of bank b = {pixel_y[0], pixel_x[0]}, and an invalid lane is all zero, so lane 0's pixel_x[0] and pixel_y[0], lane 1's pixel_y[0] and lane 2's pixel_x[0] are always 0"

# Committed timing views, compared with the rebuilt ones
[[rebuilt]]
committed = "views/fsr_slice_*.lib"
built = "build/fsr_slice/views/fsr_slice_*.lib"
