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
# The top's registered inputs arrive at least 10 ps after the mean in shift as well, since the
# strip's registers launch them there too (specification, section "Budgets").
[[timing.port]]
name = ["bc_*", "up_ready", "crd_lrn"]
modes = ["shift"]
input_ns = [0.01, 4.0]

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
input_ns = [0.01, 0.75]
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

# fixed zero bits of the E-TAG: the TPID's zero bits and the two reserved bits
[[allow]]
what = "constant_output"
names = ["eg_res_etag[30]", "eg_res_etag[31]", "eg_res_etag[54]", "eg_res_etag[55]", "eg_res_etag[57]", "eg_res_etag[58]", "eg_res_etag[60]", "eg_res_etag[61]", "eg_res_etag[62]"]
reason = "the E-TAG's TPID zero bits and reserved bits are zero by the standard format"

[[allow]]
what = "constant_output"
names = ["up_type[2]"]
reason = "the four upstream message types use codes 0 to 3"

[[allow]]
what = "unread_input"
names = ["bc_data[41]"]
reason = "bit 41 of the broadcast data is reserved in every operation's format"

# the slice alone: a long up_ready low and the expiring report's VP, which the top never drives
# or shows, and the report counter past 65,536 with every report seen
[[extra_bench]]
top = "epm_slice_tb"
files = ["tb/epm_slice_tb.sv"]
plusargs = ["+test=ports", "+test=counter"]
