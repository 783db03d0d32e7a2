#!/bin/bash
# four-state reset check in Icarus (xcheck.sh NETLIST WORK)
set -u
netlist=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "FAIL xcheck: $*"
    exit 1
}

# tools and cell models
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool"
done
test -f "$netlist" || fail "no netlist $netlist"
models=$(ls "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v 2> /dev/null)
test $(echo "$models" | wc -w) -eq 5 || fail "cell models missing under $cells"
mkdir -p "$work"

# Every flavor is read as RVT, because the kit has RVT models only and the three flavors share
# one function.
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$work/xcheck_netlist.v" || fail "netlist not copied"

# compile
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$here/xcheck_tb.sv" "$work/xcheck_netlist.v" \
    $models "$cells/empty.v" "$here"/../rtl/models/*.v > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -qi "error" "$work/compile.log"; then
    grep -i "error" "$work/compile.log" | head -n 20
    fail "iverilog did not compile $netlist"
fi

# simulate and judge
timeout 300 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
grep -E "^(FAIL|PASS)" "$work/xcheck.log"
[ $status -eq 124 ] && fail "simulation ran past 300 s"
[ $status -ne 0 ] && { tail -n 10 "$work/xcheck.log"; fail "vvp ended with status $status"; }
grep -q "^FAIL" "$work/xcheck.log" && exit 1
grep -q "^PASS xcheck" "$work/xcheck.log" || fail "simulation ended without a verdict"
exit 0
