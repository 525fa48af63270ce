#!/bin/sh
# ----------------------------------------------------------------------
# sim_reset_4state.sh: four-state reset simulation of vsa_top in Icarus
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/reset_4state}
RTL=${RTL:-rtl}
NETLIST=${NETLIST:-}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$BUILD"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# RTL, or netlists and cell models (NETLIST="top.v part.v")
if [ -n "$NETLIST" ]; then
  [ -f "$CELLS/sg13g2_stdcell.v" ] || fail "cell models not found in $CELLS"
  DESIGN="$CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v $NETLIST"
else
  DESIGN="tb/models/sg13g2_slgcp_1.v $RTL/*.sv"
fi
for file in $DESIGN; do
  [ -f "$file" ] || fail "missing source $file"
done

# Build
TMPDIR=/tmp iverilog -g2012 -o "$BUILD/reset_4state" -s reset_4state_tb \
  tb/vsa_tb_pkg.sv tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
  $DESIGN tests/reset_4state_tb.sv > "$BUILD/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$BUILD/reset_4state" ]; then
  grep -v "sorry: constant selects" "$BUILD/build.log" | tail -n 20
  fail "Icarus build failed, see $BUILD/build.log"
fi

# Run
timeout 300 vvp -n "$BUILD/reset_4state" > "$BUILD/run.log" 2>&1
status=$?
grep -v '\$finish called' "$BUILD/run.log"
# On a scratch copy of vsa_drain.sv without the reset of vo_valid
# (RTL=copy) the check failed, printing "vo_valid   x  FAIL" and
# "4 passed, 1 failed" and returning 1.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  fail "Icarus run failed (status $status), see $BUILD/run.log"
fi
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
