#!/bin/bash
# usage: run_scan.sh NETLIST SCAN_REPORT OUT_DIR
set -eu -o pipefail

netlist=$1
report=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

fail() {
  echo "error: $1"
  echo "GATE SCAN FAIL"
  exit 1
}

test -s "$netlist" || fail "no netlist $netlist"
python3 "$here/scan_chains.py" "$netlist" --report "$report" --plusargs "$out/lengths.txt" | tee "$out/chains.log"

# every flop and latch output gets 50 ps, so that a flop behind a deeper clock buffer still
# samples the old value of its neighbour; the patched copy stays in the output folder
sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_/\1buf #0.05 (\2, int_fwire_/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
patched=$(grep -c 'buf #0.05 (Q' "$out/sg13g2_stdcell_delayed.v" || true)
test "$patched" -ge 10 || fail "only $patched flop outputs delayed in the cell models"

start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s scan_tb -o "$out/scan.vvp" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$out/sg13g2_stdcell_delayed.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$here/bond_pad.v" "$netlist" "$here/scan_tb.sv" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "compile"; }
compiled=$(date +%s)

vvp -n "$out/scan.vvp" $(cat "$out/lengths.txt") > "$out/run.log" 2>&1 || true
finished=$(date +%s)
grep -v "^VCD\|^WARNING" "$out/run.log" | tail -8
echo "compile $((compiled - start)) s, simulation $((finished - compiled)) s"
grep -q "^GATE SCAN PASS$" "$out/run.log" || { grep -q "GATE SCAN FAIL" "$out/run.log" || echo "GATE SCAN FAIL"; exit 1; }
