# Partition usrx_part: the implementation's part of the sign-off configuration
include = "signoff/usrx_part.limits.toml"
design = "designs/usrx_part.json"

[files]
synth = "build/usrx_part/synth.v"
odb = "build/usrx_part/final.odb"
gds = "build/usrx_part/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/usrx_part.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/usrx_part.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
