include = "signoff/fsr_top.limits.toml"
design = "designs/fsr_top.json"

# Base and result of a metal-only change
# make top-metal-eco writes the result under build/metal_eco. Give other
# folders with -D base=... -D eco=... -D slice=...
[vars]
base = "build/fsr_top/results/asap7/fsr_top/base"
eco = "build/metal_eco/fsr_top/results/asap7/fsr_top/metal_eco"
slice = "build/fsr_slice"

[files]
synth = "$base/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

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

[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps every cell, fill cell and pin of the signed-off base in place"
