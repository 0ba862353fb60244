#!/bin/sh
# usage: tests/unit/mbist/run.sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=$root/build/back/unit/mbist
mkdir -p "$out"
cd "$out"
iverilog -g2012 -DFUNCTIONAL -o tb.vvp "$root/tests/unit/mbist/tb_mbist.sv" \
  "$root/rtl/mbist_ctrl.sv" "$root/rtl/mbist_collar.sv" "$root/rtl/sram_1p_512x64.sv" "$root/rtl/sram_2p_256x32.sv" "$root/rtl/symbol_buffer.sv" \
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# vvp exits 0 after $finish whatever the result, so the verdict is read from the log
vvp -n tb.vvp | tee mbist.log
grep -q "^PASS mbist" mbist.log
