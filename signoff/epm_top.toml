include = "signoff/epm_top.limits.toml"
design = "design.json"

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
reason = "in test mode scan_mode bypasses the reset synchronizers and the tester drives the resets"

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
reason = "held by the core side while the acknowledge is high, and taken when the synchronized acknowledge rises"

# core state seen by the fabric side
[[crossing]]
scheme = "synchroniser"
from = ["cross_rst_n"]
reason = "the crossing unit's core reset, for STATUS and the ERROR answers, two-flop synchronizer in the fabric domain"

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
