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

# modes
[[mode]]
name = "func"
sdc = ["constraints/tte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tte_shift.sdc"]

# Scan pins also time in func, where the chains' end flops feed core logic, so they take the
# PCIe ports' budget of 410 ps against core_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it"
