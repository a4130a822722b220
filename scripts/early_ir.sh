#!/bin/bash
# Early static IR estimate of the grid in flow/pdn.tcl, on a stand-in or a given floorplan
#
#   scripts/early_ir.sh [OUT [FLOORPLAN.odb]]
#
# Without a floorplan database the stand-in floorplan is built from the RTL
# ports and the planned macro sites. PDN_TCL picks another grid script.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/pdn/early}
odb=${2:-}
threads=${THREADS:-4}
export TMPDIR=/tmp TERM=xterm
mkdir -p "$out"

# Floorplan and grid
if [ -z "$odb" ]; then
  python3 scripts/early_netlist.py --out "$out/stand_in.v"
  PDN_OUT=$out PDN_TCL=${PDN_TCL:-flow/pdn.tcl} \
    openroad -no_init -threads "$threads" -exit scripts/early_floorplan.tcl > "$out/floorplan.log" 2>&1 \
    || { tail -5 "$out/floorplan.log"; exit 1; }
  odb=$out/floorplan.odb
fi

# Feed points
openroad -python -no_init scripts/bump_sources.py "$odb" "$out/bumps.toml" | tail -1

# Shift load
# Staggered groups clock each flop at 100 MHz. We analyse four times that, as
# if every group shifted on every test_clk edge, which also covers the root.
IR_OUT=$out sta -no_init -exit scripts/shift_power.tcl > "$out/shift_power.log" 2>&1 \
  || { tail -5 "$out/shift_power.log"; exit 1; }
shift_mw=$(awk '/^SHIFT/ { print 4 * $6 }' "$out/shift_power.log")
grep '^SHIFT' "$out/shift_power.log"
[ -n "$shift_mw" ] || { echo "no shift power estimate in $out/shift_power.log"; exit 1; }

# Static drop for both loads
status=0
IR_ODB=$odb IR_BUMPS=$out/bumps.toml IR_OUT=$out IR_SHIFT_MW=$shift_mw \
  openroad -no_init -threads "$threads" -exit scripts/early_ir.tcl > "$out/ir.log" 2>&1 || status=$?
[ -s "$out/summary.txt" ] && cat "$out/summary.txt" || tail -5 "$out/ir.log"
exit $status
