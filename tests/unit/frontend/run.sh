#!/bin/sh
# Builds and runs the front-end unit benches with Verilator: run.sh [bench ...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/frontend}
rtl=$root/rtl

common="$rtl/common/usrx_pkg.sv $rtl/common/usrx_sync2.sv"
files_tb_frontend="$rtl/part/usrx_frontend.sv"
files_tb_fifo="$rtl/common/usrx_rst_sync.sv $rtl/part/usrx_rx_fifo.sv"
files_tb_descrambler="$rtl/part/usrx_descrambler.sv"
files_tb_scheduler="$rtl/part/usrx_descrambler.sv $rtl/part/usrx_scheduler.sv"
files_tb_regs="$rtl/part/usrx_part_regs.sv"

benches=${*:-"tb_frontend tb_fifo tb_descrambler tb_scheduler tb_regs"}
status=0
for bench in $benches; do
  eval files=\$files_$bench
  mkdir -p "$build/$bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module "$bench" \
    --Mdir "$build/$bench" $common $files "$root/tests/unit/frontend/$bench.sv" > "$build/$bench/build.log" 2>&1 \
    || { echo "$bench BUILD FAIL (see $build/$bench/build.log)"; status=1; continue; }
  "$build/$bench/V$bench" > "$build/$bench/run.log" 2>&1 || true
  grep "^$bench" "$build/$bench/run.log" | tail -5
  grep -q "^$bench PASS" "$build/$bench/run.log" || status=1
done
exit $status
