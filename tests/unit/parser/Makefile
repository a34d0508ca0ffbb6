# Parser unit testbench: make -C tests/unit/parser [lint|run]
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/parser
RTL := $(ROOT)/rtl/common/usrx_pkg.sv \
       $(addprefix $(ROOT)/rtl/part/usrx_parser_,hec.sv crc8.sv field.sv table.sv closeq.sv frame.sv aligner.sv msgq.sv) \
       $(ROOT)/rtl/part/usrx_parser.sv
BENCH := $(ROOT)/tests/unit/parser/usrx_parser_tb.sv
TESTS := small tiny flood fill room rate mixed large pages fragments timeout errors alternate rx_down

run: $(BUILD)/obj/sim
	@fail=0; for t in $(TESTS); do for gap in "" "+gap"; do \
	  printf "%-10s %-5s " $$t "$$gap"; \
	  timeout 60 $(BUILD)/obj/sim +test=$$t $$gap > $(BUILD)/$$t$$gap.log 2>&1; \
	  tail -n 20 $(BUILD)/$$t$$gap.log | grep -q "^BENCH PASS" && echo PASS || { echo FAIL; fail=1; }; \
	done; done; exit $$fail

$(BUILD)/obj/sim: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
	  --top-module usrx_parser_tb -Mdir $(BUILD)/obj -o sim $(RTL) $(BENCH)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module usrx_parser $(RTL)

.PHONY: run lint
