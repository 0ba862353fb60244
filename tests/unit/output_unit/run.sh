#!/bin/sh
# usage: tests/unit/output_unit/run.sh [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-7}
out=$root/build/back/unit/output_unit/seed_$seed
mkdir -p "$out"
cd "$out"
python3 "$root/tests/unit/output_unit/make_vectors.py" "$seed"
iverilog -g2012 -o tb.vvp "$root/tests/unit/output_unit/tb_output_unit.sv" "$root/rtl/output_unit.sv"

# vvp exits 0 after $finish whatever the result, so the verdict is read from the log
vvp -n tb.vvp | tee output.log
grep -q "^PASS output_unit" output.log
