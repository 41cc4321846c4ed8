#!/usr/bin/env bash
# Netlist against RTL, or against an earlier netlist

set -euo pipefail

# A step that fails before the check is no answer, never a difference
trap 'echo "equiv: stopped before the check"; exit 5' ERR

usage="usage: equiv.sh FOLDER TOP NETLIST STAGES RTL...  or  equiv.sh --netlist FOLDER TOP GOLDEN CANDIDATE
       or  equiv.sh --release FOLDER TOP GOLDEN CANDIDATE SRAM_MODEL...
       or  equiv.sh --unit [--threads N] FOLDER TOP GOLDEN CANDIDATE CLOCKS [SRAM_MODEL...]"
against=rtl
threads=4
if [ "${1:-}" = "--netlist" ]; then against=netlist; shift; fi
if [ "${1:-}" = "--release" ]; then against=release; shift; fi
if [ "${1:-}" = "--unit" ]; then against=unit; shift; fi
if [ "${1:-}" = "--threads" ]; then threads=$2; shift 2; fi
[ $# -ge 4 ] || { echo "$usage" >&2; exit 2; }
folder=$1 top=$2
here=$(cd "$(dirname "$0")" && pwd)
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Libraries as synthesis read them
lib_files=()
for vt in LVT RVT SLVT; do
  lib_files+=("$libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
              "$libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
              "$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
lib_files+=("$libs/fakeram_256x128.lib" "$libs/fakeram_256x64.lib")
quoted=$(printf "'%s', " "${lib_files[@]}")

# Inputs one folder below the real working folder, as eqcheck wants
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

if [ $against = rtl ]; then
  netlist=$3 stages=$4
  shift 4
  rtl=()
  for file in "$@"; do rtl+=("$(realpath "$file")"); done
  lib_args=()
  for file in "${lib_files[@]}"; do lib_args+=(--lib "$file"); done

  echo "equiv: writing the reference of $top"
  gatesyn ref --top "$top" "${lib_args[@]}" -o "$folder/in/ref.v" --findings "$folder/in/ref.found" "${rtl[@]}"
  cp "$netlist" "$folder/in/net.v"
  cp -r "$stages" "$folder/in/stages"

  # Unknown values in the RTL may take any value in the netlist
  golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$folder/in/ref.found"; then golden_x=dont_care; fi
  sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${quoted%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$here/equiv.yaml" > "$folder/job.yaml"
elif [ $against = netlist ]; then
  netlist=$4
  cp "$3" "$folder/in/golden.v"
  cp "$4" "$folder/in/candidate.v"
  sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${quoted%, }|" "$here/equiv_netlist.yaml" > "$folder/job.yaml"
elif [ $against = unit ]; then
  # One unit synthesized from two sources, with black boxes and SRAM models where the netlists use them
  golden=$3 netlist=$4 clocks=$5
  shift 5
  cp "$golden" "$folder/in/golden.v"
  cp "$netlist" "$folder/in/candidate.v"
  cell_libs=("${lib_files[@]}")
  for model in "$@"; do
    macro=$(basename "$model" .v)
    if grep -qE "^ *$macro " "$folder/in/golden.v" "$folder/in/candidate.v"; then
      echo "equiv: $macro as the gates of its model"
      cat "$model" >> "$folder/in/golden.v"
      cat "$model" >> "$folder/in/candidate.v"
      cell_libs=("${cell_libs[@]/*$macro.lib}")
    fi
  done
  cell_quoted=$(printf "'%s', " "${cell_libs[@]}" | sed -e "s|'', ||g")
  golden_inputs="'in/golden.v'" candidate_inputs="'in/candidate.v'"
  for side in golden candidate; do
    boxes=${golden%.v}.boxes
    [ $side = candidate ] && boxes=${netlist%.v}.boxes
    if [ -f "$boxes" ]; then
      cp "$boxes" "$folder/in/$side.boxes"
      if [ $side = golden ]; then golden_inputs+=", 'in/golden.boxes'"; else candidate_inputs+=", 'in/candidate.boxes'"; fi
    fi
  done

  # Clocks as given, scan_en held only where the unit has it, and the pulse guard only for a single clock
  clock_list=$(printf "'%s', " $clocks)
  sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${cell_quoted%, }|" -e "s|@THREADS@|$threads|" \
    -e "s|@GOLDEN@|$golden_inputs|" -e "s|@CANDIDATE@|$candidate_inputs|" -e "s|@CLOCKS@|${clock_list%, }|" \
    "$here/equiv_unit.yaml" > "$folder/job.yaml"
  [ -n "$clocks" ] || sed -i -e '/^clock:/d' "$folder/job.yaml"
  [ $(wc -w <<< "$clocks") -gt 1 ] || sed -i -e '/^control_rule:/d' "$folder/job.yaml"
  grep -qE "^ *input +scan_en;" "$folder/in/golden.v" || sed -i -e '/^constants:/d' "$folder/job.yaml"
else
  # SRAMs as gate models in both netlists, so that a gated SRAM clock is compared as an enable of its words
  golden=$3 netlist=$4
  shift 4
  [ $# -ge 1 ] || { echo "$usage" >&2; exit 2; }
  cat "$golden" "$@" > "$folder/golden_full.v"
  cat "$netlist" "$@" > "$folder/candidate_full.v"
  python3 "$here/../scripts/drop_ports.py" "$folder/golden_full.v" "$folder/in/golden.v" --top "$top" --port scan_out
  python3 "$here/../scripts/drop_ports.py" "$folder/candidate_full.v" "$folder/in/candidate.v" --top "$top" --port scan_out
  rm "$folder/golden_full.v" "$folder/candidate_full.v"
  cell_libs=$(printf "'%s', " "${lib_files[@]}" | sed -e "s|'[^']*fakeram[^']*', ||g")
  sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${cell_libs%, }|" "$here/equiv_release.yaml" > "$folder/job.yaml"
fi

echo "equiv: checking $netlist"
cd "$folder"
status=0
eqcheck --config job.yaml || status=$?
tail -5 equiv.log || true
case $status in
  0) echo "equiv: equivalent" ;;
  1) echo "equiv: NOT equivalent" ;;
  *) echo "equiv: no answer (exit $status)" ;;
esac
exit $status
