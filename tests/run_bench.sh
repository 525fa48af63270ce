#!/bin/sh
# ----------------------------------------------------------------------
# run_bench.sh: build the testbench with Verilator and run every run
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/h3}
RTL=${RTL:-rtl}
THREADS=4

# Runs and their plusargs as the sign-off bench has them; RUNS picks some by name
PLUSARGS=$(python3 -c 'import json; print("\n".join(json.load(open("designs/vsa_top.json"))["bench"]["plusargs"]))')
if [ -z "$PLUSARGS" ]; then
  echo "no bench runs read from designs/vsa_top.json"
  echo "0 passed, 1 failed"
  exit 1
fi
RUNS=${RUNS:-$(echo "$PLUSARGS" | sed -n 's/^+test=\([a-z_0-9]*\).*/\1/p')}

mkdir -p "$BUILD/logs"

# Random register start state, as at power-up; the seed varies per run below.
# The close order cover reads partition ports, so only this build binds it in.
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/1ps -Wno-WIDTH -Wno-ZERODLY \
  --top-module vsa_tb -Mdir "$BUILD/obj" -o vsa_tb \
  tb/vsa_tb_pkg.sv tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
  tb/models/sg13g2_slgcp_1.v "$RTL"/*.sv tb/vsa_part_ports.sv tb/vsa_tb.sv tests/close_order_cover.sv \
  > "$BUILD/logs/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$BUILD/obj/vsa_tb" ]; then
  tail -n 30 "$BUILD/logs/build.log"
  echo "build failed, see $BUILD/logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Runs, at most four at a time
run_one() {
  name=$1
  seed=$2
  extra=$(echo "$PLUSARGS" | grep "^+test=$name\( \|\$\)" | cut -s -d' ' -f2-)
  start=$(date +%s%N)
  "$BUILD/obj/vsa_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +test="$name" $extra +seed="$seed" +period_ns=8.5 > "$BUILD/logs/$name.log" 2>&1
  end=$(date +%s%N)
  # Verilator closes with its own report lines, which begin with '- '
  last=$(grep -v '^- ' "$BUILD/logs/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$BUILD/logs/$name.log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  tenths=$(( (end - start) / 100000000 ))
  printf '%-12s %s %4d.%d s\n' "$name" "$verdict" $((tenths / 10)) $((tenths % 10)) > "$BUILD/logs/$name.result"
}

seed=1
count=0
for name in $RUNS; do
  run_one "$name" "$seed" &
  seed=$((seed + 1))
  count=$((count + 1))
  if [ $count -ge $THREADS ]; then
    wait
    count=0
  fi
done
wait

passed=0
failed=0
for name in $RUNS; do
  cat "$BUILD/logs/$name.result"
  if grep -q " PASS " "$BUILD/logs/$name.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
