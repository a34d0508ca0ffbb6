# Top usrx_top: the implementation's part of the sign-off configuration
include = "signoff/usrx_top.limits.toml"
design = "designs/usrx_top.json"
patience = 4

# The kit's extra rules are left out at the top, as at a release over
# 10,000 cells: run flat over the whole strip they outgrew the machine's
# 47 GB (run S's layout); the main rules run in tiles.
[decks]
extra_rules = false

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

# clock-domain crossings between reg_clk and core_clk, and the
# asynchronous resets (specification, Clocks and resets; Register port)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.held_req", "u_regs.core_ack", "u_regs.core_busy"]
reason = "the register port's request, acknowledge and busy flag cross between reg_clk and core_clk through usrx_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_wr", "u_regs.held_space", "u_regs.held_index", "u_regs.held_wdata", "u_regs.core_rdata"]
reason = "held while the request or acknowledge that guards them is up: the core side reads the access after the synchronized request, and the reg_clk side takes read data after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_rst_core.dist_stage", "u_clkrst.u_rst_core.sync_stage1", "u_clkrst.u_rst_core.sync_stage2"]
modes = ["func"]
reason = "core_clk reset: rst_n asserts at once and is released through usrx_rst_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_clkrst.u_rst_reg.dist_stage", "u_clkrst.u_rst_reg.sync_stage1", "u_clkrst.u_rst_reg.sync_stage2"]
modes = ["func"]
reason = "reg_clk reset: reg_rst_n asserts at once and is released through usrx_rst_sync"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_clkrst.u_sync_rx.sync_stage1"]
modes = ["func"]
reason = "the grant filter takes each pair's raw rx_rst_n through usrx_sync2 on core_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "rx_rst_n", "u_clkrst.soft_rst_q"]
to = ["u_part*.rst_n", "u_part*.rx_rst_n", "u_part*.soft_rst"]
reason = "each partition takes rst_n, soft_rst and rx_rst_n raw and synchronizes them itself (usrx_rst_sync and usrx_sync2), which the partition's own crossings check judges"

# inputs that the top does not read by design
[[allow]]
what = "unread_input"
names = ["cpu_addr[8]", "cpu_addr[9]", "cpu_addr[10]", "cpu_addr[11]"]
reason = "cpu_addr[15:12] selects the region and cpu_addr[7:0] the register; bits 11:8 are ignored (Interface, Register port, Address map)"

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
