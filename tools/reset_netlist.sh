#!/bin/sh
# Corvo-BFW generic netlist as JSON for the reset trace
set -eu
usage="usage: reset_netlist.sh ROOT OUT.json (ROOT holds design.json)
       reset_netlist.sh --cells NETLIST.v TOP OUT.json"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# Read a cell netlist, with the cells' functions as generic gates beside it
if [ "${1:-}" = "--cells" ]; then
  [ $# -eq 4 ] || { echo "$usage" >&2; exit 2; }
  netlist=$(realpath "$2")
  top=$3
  out=$(realpath -m "$4")
  log="${out%.json}.log"
  cell_libs=""
  for group in AO INVBUF OA SIMPLE SEQ; do
    for threshold in LVT RVT SLVT; do
      found=$(ls "$libs"/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib* 2> /dev/null | head -1)
      [ -n "$found" ] || { echo "reset_netlist.sh: no $group $threshold SS library in $libs" >&2; exit 1; }
      cell_libs="$cell_libs --lib $found"
    done
  done

  # Write the cells with their pin directions, macros as instances
  gatesyn json $cell_libs --macro-lib "$libs/fakeram_256x128.lib" --macro-lib "$libs/fakeram_256x64.lib" \
    --top "$top" -o "$out" "$netlist" > "$log" 2>&1 \
    || { tail -20 "$log" >&2; exit 1; }

  # Write each cell's function as two-input gates and generic registers
  gatesyn models $cell_libs --json "${out%.json}.models.json" >> "$log" 2>&1 \
    || { tail -20 "$log" >&2; exit 1; }
  exit 0
fi

[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
root=$(cd "$1" && pwd)
out=$(realpath -m "$2")
here=$(cd "$(dirname "$0")" && pwd)
top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" "$root/design.json")
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json")
gates="${out%.json}.gates.v"

# Elaborate the reset bypass cell from its model, so that the trace sees through it
bypass_model=tb/models/AOI22x1_ASAP7_75t_L.v
if [ -f "$root/$bypass_model" ]; then files="$files $bypass_model"; fi

# Elaborate to generic gates
cd "$root"
gatesyn "$here/reset_netlist.tcl" top "$top" rtl "$files" gates "$gates" > "${out%.json}.log" 2>&1 \
  || { tail -20 "${out%.json}.log" >&2; exit 1; }

# Write the gates with their pin directions
gatesyn json --generic --lib "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
  --macro-lib "$libs/fakeram_256x128.lib" --macro-lib "$libs/fakeram_256x64.lib" \
  --top "$top" -o "$out" "$gates" >> "${out%.json}.log" 2>&1 \
  || { tail -20 "${out%.json}.log" >&2; exit 1; }
