#!/bin/sh
# usage: tests/unit/symbol_buffer/run.sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=$root/build/back/unit/symbol_buffer
mkdir -p "$out"
cd "$out"
iverilog -g2012 -DFUNCTIONAL -o tb.vvp "$root/tests/unit/symbol_buffer/tb_symbol_buffer.sv" \
  "$root/rtl/symbol_buffer.sv" "$root/rtl/mbist_collar.sv" "$root/rtl/sram_1p_512x64.sv" \
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# vvp exits 0 after $finish whatever the result, so the verdict is read from the log
vvp -n tb.vvp | tee symbol_buffer.log
grep -q "^PASS symbol_buffer" symbol_buffer.log
