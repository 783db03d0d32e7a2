include = "signoff/tte.limits.toml"
design = "design.json"

[files]
synth = "build/tte/1_synth.v"
odb = "build/tte/6_final.odb"
gds = "build/tte/6_final.gds"

# macros, with behavioural models that carry the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]
