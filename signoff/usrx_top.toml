# Top usrx_top: the implementation's part of the sign-off configuration
include = "signoff/usrx_top.limits.toml"
design = "designs/usrx_top.json"
patience = 4

[files]
synth = "build/usrx_top/synth.v"
odb = "build/usrx_top/final.odb"
gds = "build/usrx_top/final.gds"

# the routed partition's views, on its extracted parasitics
[[macro]]
name = "usrx_part"
lef = "build/usrx_part/final_views/usrx_part.lef"
gds = "build/usrx_part/final.gds"
lib = { slow = "build/usrx_part/final_views/usrx_part_slow.lib", typical = "build/usrx_part/final_views/usrx_part_typ.lib", fast = "build/usrx_part/final_views/usrx_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/usrx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/usrx_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# scan ports, and every other port in the shift mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.4, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10
