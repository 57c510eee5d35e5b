include = "signoff/fsr_slice.limits.toml"
design = "designs/fsr_slice.json"

# Base and result of a metal-only change
# make slice-metal-eco writes the result under build/metal_eco. Give other
# folders with -D base=... -D eco=...
[vars]
base = "build/fsr_slice/results/asap7/fsr_slice/base"
eco = "build/metal_eco/fsr_slice/results/asap7/fsr_slice/metal_eco"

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

[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps every cell, fill cell and pin of the signed-off base in place"
