#!/bin/bash
# usage: build_verilator.sh OUT_DIR TOP FILE... [-- VERILATOR_OPTION...]
# run from the project root, so that tb/ is on the include path
set -eu -o pipefail

out=$1
top=$2
shift 2
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${NUM_THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
mkdir -p "$out"

for file in "${files[@]}"; do
  test -s "$file" || { echo "error: no file $file"; exit 1; }
done

# the build is kept while its inputs, models and options stay the same
models=("$here/cells_extra.v" "$here/bond_pad.v" "$here/build_verilator.sh")
digest=$( { sha256sum "${files[@]}" "${models[@]}"; echo "$top $* $(verilator --version) $PDK_ROOT"; } | sha256sum)
if [ -x "$out/obj/sim" ] && [ "$(cat "$out/inputs.sha256" 2>/dev/null)" = "$digest" ]; then
  echo "build of $top is up to date"
  exit 0
fi
rm -f "$out/inputs.sha256"

# standard cells from the typical Liberty; the clock gates come from cells_extra.v
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"
grep -q "^module sg13g2_sdfrbpq_1" "$out/cells.v" || { echo "error: no scan flop model from the Liberty"; exit 1; }

start=$(date +%s)
# a C++ file among the inputs brings its own main
main=--main
for file in "${files[@]}"; do
  case $file in *.cpp) main= ;; esac
done

verilator --cc --exe --build $main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -DFUNCTIONAL -Itb --top-module "$top" --prefix Vsim --Mdir "$out/obj" -o sim \
  -j "$threads" --output-split 20000 --output-split-cfuncs 2000 "$@" \
  "$out/cells.v" "$here/cells_extra.v" "$here/bond_pad.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "${files[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "error: build of $top"; exit 1; }
echo "$digest" > "$out/inputs.sha256"
echo "built $top in $(( $(date +%s) - start )) s"
