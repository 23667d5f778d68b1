include = "signoff/epm_top.limits.toml"
design = "design.json"
# eight routed slices inside the top: every tool gets four times its usual time
patience = 4

[files]
synth = "build/epm_top/1_synth.v"
odb = "build/epm_top/9_final.odb"
gds = "build/epm_top/9_final.gds"

# modes, one SDC read with SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/epm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epm_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/epm_top.sdc"]

# hardened slice, placed eight times
[[macro]]
name = "epm_slice"
lef = "build/epm_slice_views/epm_slice.lef"
gds = "build/epm_slice/9_final.gds"
lib = { slow = "build/epm_slice_views/epm_slice_SS.lib", typical = "build/epm_slice_views/epm_slice_TT.lib", fast = "build/epm_slice_views/epm_slice_FF.lib" }

# memories inside the slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through epm_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode scan_mode bypasses the reset synchronizers; the tester drives each reset against its own clock in shift and holds both high in capture"

# The upstream message type's top bit is tied low in the slice, since the four types are 0 to 3,
# so the slice's timing model has no arc to it and the top reads it as an untimed input.
[[crossing]]
scheme = "static"
from = ["u_slice_*.up_type"]
to = ["gen_receiver[*].u_receiver.buffer_type"]
reason = "up_type[2] of every slice is a tie cell's constant 0 (UP_LEARN, UP_ANSWER, UP_EXPIRING and UP_READ_DATA are 0 to 3)"

# AHB transfers crossing to the core side
[[crossing]]
scheme = "synchroniser"
from = ["request"]
reason = "four-phase request from the fabric domain, two-flop synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["address_held", "u_ahb.write_held", "u_ahb.wdata_held"]
reason = "held by the fabric side from the request until the acknowledge returns, and taken when the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge"]
reason = "four-phase acknowledge from the core domain, two-flop synchronizer in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["rdata_held", "error_held"]
reason = "held by the core side from the acknowledge's rise until the request falls, through a core reset too (epm_cross_core keeps a held answer in reset), and taken when the synchronized acknowledge rises"

# core state seen by the fabric side
[[crossing]]
scheme = "synchroniser"
from = ["cross_rst_n"]
reason = "the crossing unit's core reset, for STATUS and the ERROR answers given before a request is raised, two-flop synchronizer in the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["irq"]
reason = "interrupt level from the event queue, two-flop synchronizer in the fabric domain"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after global placement"

# AHB inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the AHB-Lite slave ignores HBURST and HPROT, and accepts NONSEQ and SEQ alike by testing HTRANS[1] alone (epm_ahb_slave, accept)"

# fixed E-TAG bits
[[allow]]
what = "constant_output"
names = ["eg_res_etag[30]", "eg_res_etag[31]", "eg_res_etag[54]", "eg_res_etag[55]",
  "eg_res_etag[57]", "eg_res_etag[58]", "eg_res_etag[60]", "eg_res_etag[61]", "eg_res_etag[62]",
  "eg_res_etag[94]", "eg_res_etag[95]", "eg_res_etag[118]", "eg_res_etag[119]", "eg_res_etag[121]",
  "eg_res_etag[122]", "eg_res_etag[124]", "eg_res_etag[125]", "eg_res_etag[126]",
  "eg_res_etag[158]", "eg_res_etag[159]", "eg_res_etag[182]", "eg_res_etag[183]",
  "eg_res_etag[185]", "eg_res_etag[186]", "eg_res_etag[188]", "eg_res_etag[189]",
  "eg_res_etag[190]", "eg_res_etag[222]", "eg_res_etag[223]", "eg_res_etag[246]",
  "eg_res_etag[247]", "eg_res_etag[249]", "eg_res_etag[250]", "eg_res_etag[252]",
  "eg_res_etag[253]", "eg_res_etag[254]", "eg_res_etag[286]", "eg_res_etag[287]",
  "eg_res_etag[310]", "eg_res_etag[311]", "eg_res_etag[313]", "eg_res_etag[314]",
  "eg_res_etag[316]", "eg_res_etag[317]", "eg_res_etag[318]", "eg_res_etag[350]",
  "eg_res_etag[351]", "eg_res_etag[374]", "eg_res_etag[375]", "eg_res_etag[377]",
  "eg_res_etag[378]", "eg_res_etag[380]", "eg_res_etag[381]", "eg_res_etag[382]",
  "eg_res_etag[414]", "eg_res_etag[415]", "eg_res_etag[438]", "eg_res_etag[439]",
  "eg_res_etag[441]", "eg_res_etag[442]", "eg_res_etag[444]", "eg_res_etag[445]",
  "eg_res_etag[446]", "eg_res_etag[478]", "eg_res_etag[479]", "eg_res_etag[502]",
  "eg_res_etag[503]", "eg_res_etag[505]", "eg_res_etag[506]", "eg_res_etag[508]",
  "eg_res_etag[509]", "eg_res_etag[510]"]
reason = "the E-TAG's TPID zero bits and reserved bits of every pipe are zero by the standard format, and the top drives them"
