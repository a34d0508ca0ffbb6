# Unit testbenches of the top's own logic; run from the repository root with make -f tests/unit/top/Makefile
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OUT := build/unit/top
SEEDS := 1 2 3

SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
             --timescale 1ns/1ps +define+FUNCTIONAL

BBUF_FILES := rtl/common/usrx_pkg.sv rtl/common/usrx_sram_1p512x64.sv rtl/top/usrx_msg_queue.sv \
              rtl/top/usrx_bank_port.sv rtl/top/usrx_page_manager.sv rtl/top/usrx_burst_buffer.sv \
              rtl/top/usrx_streamer.sv $(SRAM_MODELS) tests/unit/top/tb_bbuf.sv
REGS_FILES := rtl/common/usrx_sync2.sv rtl/common/usrx_rst_sync.sv rtl/top/usrx_reg_port.sv tests/unit/top/tb_regs.sv
GRANT_FILES := rtl/common/usrx_pkg.sv rtl/common/usrx_sync2.sv rtl/common/usrx_rst_sync.sv \
               rtl/common/usrx_clkgate.sv rtl/top/usrx_clk_rst.sv rtl/top/usrx_grant_dist.sv tests/unit/top/tb_grant.sv

.PHONY: all lint bbuf regs grant

all: lint bbuf regs grant

# The partition is read as its port list alone, so that the top lints before the partition is complete.
lint:
	mkdir -p $(OUT)
	awk '{ print } /^\);/ { exit }' rtl/part/usrx_part.sv > $(OUT)/usrx_part_ports.sv
	printf 'endmodule\n' >> $(OUT)/usrx_part_ports.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL \
	  --top-module usrx_top tests/unit/top/lint.vlt rtl/common/usrx_pkg.sv rtl/common/usrx_sram_1p512x64.sv \
	  rtl/common/usrx_clkgate.sv rtl/common/usrx_rst_sync.sv rtl/common/usrx_sync2.sv $(OUT)/usrx_part_ports.sv \
	  rtl/top/*.sv $(SRAM_MODELS) $(CELL_MODELS)

$(OUT)/bbuf/tb_bbuf: $(BBUF_FILES)
	$(VERILATOR) --Mdir $(OUT)/bbuf --top-module tb_bbuf -o tb_bbuf $(BBUF_FILES)

$(OUT)/regs/tb_regs: $(REGS_FILES)
	$(VERILATOR) --Mdir $(OUT)/regs --top-module tb_regs -o tb_regs $(REGS_FILES)

$(OUT)/grant/tb_grant: $(GRANT_FILES)
	$(VERILATOR) --Mdir $(OUT)/grant --top-module tb_grant -o tb_grant $(GRANT_FILES) $(CELL_MODELS)

bbuf: $(OUT)/bbuf/tb_bbuf
	for seed in $(SEEDS); do $< +seed=$$seed > $(OUT)/bbuf/seed$$seed.log 2>&1; \
	  grep -q '^BENCH PASS' $(OUT)/bbuf/seed$$seed.log && ! grep -q 'BENCH FAIL' $(OUT)/bbuf/seed$$seed.log \
	  || { echo "bbuf seed $$seed failed"; exit 1; }; done

regs: $(OUT)/regs/tb_regs
	for seed in $(SEEDS); do $< +seed=$$seed > $(OUT)/regs/seed$$seed.log 2>&1; \
	  grep -q '^BENCH PASS' $(OUT)/regs/seed$$seed.log && ! grep -q 'BENCH FAIL' $(OUT)/regs/seed$$seed.log \
	  || { echo "regs seed $$seed failed"; exit 1; }; done

grant: $(OUT)/grant/tb_grant
	for seed in $(SEEDS); do $< +seed=$$seed > $(OUT)/grant/seed$$seed.log 2>&1; \
	  grep -q '^BENCH PASS' $(OUT)/grant/seed$$seed.log && ! grep -q 'BENCH FAIL' $(OUT)/grant/seed$$seed.log \
	  || { echo "grant seed $$seed failed"; exit 1; }; done
