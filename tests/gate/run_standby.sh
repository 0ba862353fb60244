#!/bin/bash
# usage: run_standby.sh FLOW_DIR OUT_DIR, from the project root
set -eu -o pipefail

flow=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
netlist=$flow/final.v
spef=$flow/final.spef
bench=(tb/host_source.sv tb/spi_master.sv tb/tx_monitor.sv tb/carillon_exc_tb.sv)
mkdir -p "$out"

fail() {
  echo "error: $1"
  echo "GATE STANDBY FAIL"
  exit 1
}

test -s "$netlist" || fail "no netlist $netlist"
test -s "$spef" || fail "no parasitics $spef"

# windows from the RTL bench, which the netlist must follow cycle for cycle
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json"
bash "$here/build_verilator.sh" "$out/rtl" carillon_exc_tb $rtl "${bench[@]}" || fail "RTL bench build"
for run in workload standby; do
  "$out/rtl/obj/sim" +test=$run > "$out/rtl/$run.log" 2>&1 || fail "RTL run $run"
done
python3 "$here/power_check.py" windows "$out/rtl/workload.log" "$out/rtl/standby.log" > "$out/windows.txt" \
  || { cat "$out/windows.txt"; exit 1; }
cat "$out/windows.txt"

bash "$here/build_verilator.sh" "$out/gate" carillon_exc_tb "$netlist" "${bench[@]}" \
  "$here/saif_main.cpp" -- --trace-saif --trace-underscore || fail "gate bench build"

while read -r run from to; do
  mkdir -p "$out/$run"
  start=$(date +%s)
  "$out/gate/obj/sim" +test=$run +saif_file="$out/$run/activity.saif" +saif_from_ns=$from +saif_to_ns=$to \
    < /dev/null > "$out/$run/bench.log" 2>&1 || fail "gate run $run, see $out/$run/bench.log"
  echo "$run: gate simulation to $to ns in $(( $(date +%s) - start )) s"
  python3 "$here/power_check.py" compare "$out/rtl/$run.log" "$out/$run/bench.log" "$to"

  start=$(date +%s)
  NETLIST=$netlist SPEF=$spef SDC=constraints/func.sdc SAIF=$out/$run/activity.saif SCOPE=TOP/carillon_exc_tb/dut \
    OUT=$out/$run sta -threads 4 -no_init -no_splash -exit "$here/power.tcl" < /dev/null > "$out/$run/sta.log" 2>&1 \
    || fail "power analysis of $run, see $out/$run/sta.log"
  grep -q "^power reports written$" "$out/$run/sta.log" || fail "power analysis of $run ended early"
  echo "$run: power analysis in $(( $(date +%s) - start )) s"
done < "$out/windows.txt"

python3 "$here/power_check.py" ratio "$out/workload" "$out/standby"
