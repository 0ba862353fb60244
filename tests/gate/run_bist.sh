#!/bin/bash
# usage: run_bist.sh NETLIST OUT_DIR [--stuck]
# with --stuck, every macro in turn gets a stuck read bit, and each run must fail on that macro alone
set -eu -o pipefail

netlist=$1
out=$2
mode=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"

bash "$here/build_verilator.sh" "$out" bist_tb "$netlist" tb/spi_master.sv "$here/bist_tb.sv" \
  || { echo "GATE BIST FAIL"; exit 1; }

if [ "$mode" != "--stuck" ]; then
  start=$(date +%s)
  "$out/obj/sim" > "$out/run.log" 2>&1 || true
  grep -v "^- " "$out/run.log"
  echo "simulation $(( $(date +%s) - start )) s"
  grep -q "^GATE BIST PASS$" "$out/run.log" || { grep -q "^GATE BIST FAIL$" "$out/run.log" || echo "GATE BIST FAIL"; exit 1; }
  exit 0
fi

names=(F0 F1 F2 F3 F4 B0 B1 B2 B3 S0 S1)
missed=0
for index in "${!names[@]}"; do
  log=$out/stuck_$index.log
  if "$out/obj/sim" +stuck=$index > "$log" 2>&1; then :; fi
  flagged=$(grep -E "^(F|B|S)[0-9] FAIL$" "$log" | cut -d' ' -f1 | tr '\n' ' ')
  if grep -q "^GATE BIST FAIL$" "$log" && [ "$flagged" = "${names[$index]} " ]; then
    echo "stuck bit in ${names[$index]}: check fails, BIST flags ${flagged% }"
  else
    echo "error: stuck bit in ${names[$index]} gave flags '${flagged% }' and $(grep -c '^GATE BIST PASS$' "$log") passes"
    missed=$((missed + 1))
  fi
done
if [ $missed -ne 0 ]; then
  echo "GATE BIST BAD INPUT NOT DETECTED ($missed of ${#names[@]})"
  exit 1
fi
echo "GATE BIST BAD INPUT DETECTED (${#names[@]} of ${#names[@]})"
