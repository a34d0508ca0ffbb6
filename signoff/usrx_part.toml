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

[[mode]]
name = "shift"
sdc = ["flow/sdc/usrx_part.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# inputs that the partition does not read by design
[[allow]]
what = "unread_input"
names = ["grant_data[60]", "grant_data[61]"]
reason = "the top sends each partition only its own pair's grants, so of the global port field (bits 61:59) the partition reads bit 59, its local port (Interface, Partition interface)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the partition's writable registers are at most 16 bits wide, and a register write takes reg_wdata[15:0] (Interface, Partition registers and Register slave)"

# clock-domain crossings between rx_clk and pclk, and the asynchronous
# resets (specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo0.wr_gray", "u_fifo0.rd_gray", "u_fifo0.wr_ptr[6]", "u_fifo0.overflow_gray",
  "u_fifo1.wr_gray", "u_fifo1.rd_gray", "u_fifo1.wr_ptr[6]", "u_fifo1.overflow_gray"]
reason = "the receive FIFOs' Gray pointers and Gray counts of lost bursts cross through usrx_sync2; synthesis merges the write pointer's top bit with its Gray code's, so wr_ptr[6] stands for wr_gray[6]"

[[crossing]]
scheme = "qualified"
from = ["u_fifo0.storage", "u_fifo1.storage"]
reason = "FIFO words, written on rx_clk and read on pclk at a read pointer that follows the synchronized write pointer, so a word is read only after its write has settled"

[[crossing]]
scheme = "reset"
from = ["rst_n", "soft_rst"]
to = ["u_rst_pclk.dist_stage", "u_rst_pclk.sync_stage1", "u_rst_pclk.sync_stage2"]
modes = ["func"]
reason = "pclk reset: rst_n & ~soft_rst asserts at once and is released through usrx_rst_sync"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rst_rx.dist_stage", "u_rst_rx.sync_stage1", "u_rst_rx.sync_stage2"]
modes = ["func"]
reason = "rx_clk reset: rx_rst_n asserts at once and is released through usrx_rst_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_count.dist_stage", "u_rst_count.sync_stage1", "u_rst_count.sync_stage2"]
modes = ["func"]
reason = "the FIFOs' counts of lost bursts on rx_clk: rst_n asserts at once and is released through usrx_rst_sync"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_sync_rx_down.sync_stage1"]
modes = ["func"]
reason = "the pclk side takes the rx side's raw reset through usrx_sync2 as a synchronous clear (rx_down)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "soft_rst"]
to = ["u_sync_core_down.sync_stage1"]
modes = ["func"]
reason = "the rx_clk side takes the pclk side's raw resets through usrx_sync2 as a synchronous clear (core_down)"

# port budgets of the partition, derived from the top's 3.9 ns and the feedthrough
[[timing.port]]
name = "serdes_*"
input_ns = [0.4, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fti_*"
input_ns = [0.0, 4.634]
output_ns = [0.0, 4.634]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fto_*"
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 6.134]
output_ns = [0.0, 6.134]
driver = "sg13g2_buf_4"
load_ff = 10

# the bench of the partition is the top's bench, which needs the banks' model
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
