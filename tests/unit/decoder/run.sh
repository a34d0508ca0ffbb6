#!/bin/sh
# Build and run the decoder unit bench at each width given (default 6 8 10).
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/decoder}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
widths=${*:-6 8 10}

for width in $widths; do
  out=$build/w$width
  mkdir -p "$out"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps +define+FUNCTIONAL \
    -GCHIEN_WIDTH=$width --top-module decoder_tb -Mdir "$out" -o decoder_tb \
    "$root/rtl/common/usrx_pkg.sv" \
    "$root/rtl/part/usrx_gf_pkg.sv" \
    "$root/rtl/common/usrx_sram_2p256x32.sv" \
    "$root/rtl/part/usrx_slot_manager.sv" \
    "$root/rtl/part/usrx_syndrome.sv" \
    "$root/rtl/part/usrx_kes.sv" \
    "$root/rtl/part/usrx_chien_forney.sv" \
    "$root/rtl/part/usrx_rs_decoder.sv" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$root/tests/unit/decoder/decoder_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
  echo "== width $width"
  "$out/decoder_tb" +seed=${SEED:-1} | tee "$out/run.log"
done
