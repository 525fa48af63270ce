#!/bin/bash
# ----------------------------------------------------------------------
# scan_shift.sh: shift simulation through every scan chain
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

PART_DB=${PART_DB:-build/vsa_part/4_place.odb}
TOP_DB=${TOP_DB:-build/vsa_top/4_place.odb}
OUT=${OUT:-build/checks/scan}
FAULT=${FAULT:-}
LEVELS=${*:-part top}
LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RESULT=$OUT/result.txt

mkdir -p "$OUT"
: > "$RESULT"

fail() {
  echo "FAIL  $1" | tee -a "$RESULT"
  echo "scan shift: FAIL" | tee -a "$RESULT"
  exit 1
}

# ----------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------

for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done
for file in "$LIBERTY" tb/vsa_tb_pkg.sv tb/models/sg13g2_slgcp_1.v \
    tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
    tests/scan/scan_shift_check.sv tests/scan/scan_shift_part_tb.sv tests/scan/scan_shift_top_tb.sv \
    "$PART_DB"; do
  [ -f "$file" ] || fail "missing $file"
done
case " $LEVELS " in
  *" top "*) [ -f "$TOP_DB" ] || fail "missing $TOP_DB" ;;
esac

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# Write the cell models from the kit's Liberty with Yosys, and take the
# clock gate from tb/models, so that Verilator can run the shift. The
# kit's Verilog models run in Icarus only, where the partition alone took
# 88 s and flops behind a deeper clock tree took their neighbour's new
# value.
yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $OUT/cells.v" \
  > "$OUT/cells.log" 2>&1 || fail "Yosys could not read $LIBERTY, see $OUT/cells.log"
grep -q '^module sg13g2_sdfrbpq_1(' "$OUT/cells.v" || fail "no scan flop model in $OUT/cells.v"
if grep -q '^module sg13g2_slgcp_1(' "$OUT/cells.v"; then
  fail "Yosys wrote its own sg13g2_slgcp_1, which would clash with tb/models"
fi

# ----------------------------------------------------------------------
# Netlists and chain traces
# ----------------------------------------------------------------------

# Netlist and chain trace
netlist() {
  local name=$1 database=$2 chains=$3 partition=$4
  IN_DB=$database CHAINS=$chains PART_CHAINS=$partition RENAME_CLASHES=1 \
    OUT_NETLIST=$OUT/$name.v OUT_CHAINS=$OUT/${name}_chains.txt \
    timeout 600 openroad -no_init -threads 4 -exit scripts/write_netlist.tcl > "$OUT/${name}_netlist.log" 2>&1 \
    || fail "netlist or chain trace of $database failed, see $OUT/${name}_netlist.log"
  grep -q '^\[ERROR' "$OUT/${name}_netlist.log" && fail "errors in $OUT/${name}_netlist.log"
  [ "$(grep -c '^chain ' "$OUT/${name}_chains.txt")" -eq "$chains" ] \
    || fail "expected $chains chains in $OUT/${name}_chains.txt"
}

# FAULT=scan_in0 breaks partition chain 0 at its first flop, in the copy
# of the netlist only, to show that a broken chain fails.
netlist part "$PART_DB" 2 ""
if [ "$FAULT" = scan_in0 ]; then
  grep -q '\.SCD(scan_in\[0\])' "$OUT/part.v" || fail "no flop on scan_in[0] to break"
  sed -i '0,/\.SCD(scan_in\[0\])/s//.SCD(1'"'"'b0)/' "$OUT/part.v"
  echo "note  FAULT=scan_in0: first flop of partition chain 0 takes 0 as its scan input" | tee -a "$RESULT"
elif [ -n "$FAULT" ]; then
  fail "unknown FAULT=$FAULT"
fi
case " $LEVELS " in
  *" top "*) netlist top "$TOP_DB" 12 "$OUT/part_chains.txt" ;;
esac

# ----------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------

shift_level() {
  local level=$1 chains=$2 sources=$3
  local build=$OUT/obj_$level
  timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/10ps --top-module scan_shift_${level}_tb -Mdir "$build" -o sim \
    tb/vsa_tb_pkg.sv "$OUT/cells.v" tb/models/sg13g2_slgcp_1.v \
    tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
    $sources tests/scan/scan_shift_check.sv tests/scan/scan_shift_${level}_tb.sv \
    > "$OUT/${level}_build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$build/sim" ]; then
    grep '%Error' "$OUT/${level}_build.log" | head -n 5
    fail "$level: Verilator build failed, see $OUT/${level}_build.log"
  fi

  # Chain plusargs
  local arguments
  arguments=$(awk '{printf "+length%s=%s +inverted%s=%s ", $2, $4, $2, $6}' "$OUT/${level}_chains.txt")
  timeout 600 "$build/sim" $arguments > "$OUT/${level}_run.log" 2>&1
  local status=$?
  grep -E '^chain [0-9]+( cycle [0-9]+)?:' "$OUT/${level}_run.log" | sed "s/^/      $level /" | tee -a "$RESULT"
  [ $status -eq 124 ] && fail "$level: simulation timed out"
  [ "$(grep -cE '^chain [0-9]+: [0-9]+ flops' "$OUT/${level}_run.log")" -eq "$chains" ] \
    || fail "$level: expected a result for each of $chains chains, see $OUT/${level}_run.log"
  if [ $status -ne 0 ] || ! grep -qx 'SCAN PASS' "$OUT/${level}_run.log"; then
    echo "FAIL  $level shift" | tee -a "$RESULT"
  else
    echo "ok    $level shift, $chains chains" | tee -a "$RESULT"
  fi
}

for level in $LEVELS; do
  case $level in
    part) shift_level part 2 "$OUT/part.v" ;;
    top)  shift_level top 12 "$OUT/part.v $OUT/top.v" ;;
    *)    fail "unknown level $level" ;;
  esac
done

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if grep -q '^FAIL' "$RESULT"; then
  echo "scan shift: FAIL" | tee -a "$RESULT"
  exit 1
fi
echo "scan shift: PASS" | tee -a "$RESULT"
