include = "signoff/epm_slice.limits.toml"
design = "designs/epm_slice.json"

[files]
synth = "build/epm_slice/1_synth.v"
odb = "build/epm_slice/9_final.odb"
gds = "build/epm_slice/9_final.gds"

# modes, one SDC read with SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/epm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epm_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/epm_slice.sdc"]

# port budgets, from the top's less its port buffer, wire and the 30 ps clock offset
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ig_*"
modes = ["func", "capture"]
input_ns = [-0.03, 0.48]
output_ns = [-0.03, 0.53]

[[timing.port]]
name = "eg_*"
modes = ["func", "capture"]
input_ns = [-0.03, 0.48]
output_ns = [-0.03, 0.58]

# registered at both ends across the top's repeated wiring
[[timing.port]]
name = ["bc_*", "up_*", "crd_*", "core_rst_n"]
modes = ["func", "capture"]
input_ns = [-0.03, 0.85]
output_ns = [-0.03, 0.79]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# memories; the kit's register-file model has other ports
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan flops swapped in at the floorplan, chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched by location"
