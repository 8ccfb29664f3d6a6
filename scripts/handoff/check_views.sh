#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "check-views: ERROR $*"
  exit 1
}

views=${1:?views folder}
work=${2:?work folder}
for name in HANDOFF_ODB PLATFORM_DIR M7_RESERVED_PERIOD; do
  [[ -n "${!name:-}" ]] || fail "$name is not set"
done
[[ -d "$views" ]] || fail "no views in $views"
[[ -r "$HANDOFF_ODB" ]] || fail "cannot read database $HANDOFF_ODB"
for tool in openroad yosys python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
python3 -c "import tkinter; tkinter.Tcl()" 2>/dev/null || fail "python3 has no Tcl interpreter (tkinter) to read the constraints"
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
mkdir -p "$work"

# RTL ports of the top module, with the kit cells and macros as black boxes
files=$(python3 -c 'import json, sys; print(" ".join(f"{sys.argv[1]}/{name}" for name in json.load(open(f"{sys.argv[1]}/design.json"))["files"]))' "$project")
libraries=""
for library in "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_TT_nldm_*.lib* \
  "$PLATFORM_DIR"/lib/NLDM/{fakeram_256x128,fakeram7_64x256,fakeregfile_64x64}.lib; do
  libraries+="read_liberty -lib $library; "
done
rm -f "$work/rtl_ports.txt"
yosys -q -p "$libraries read_slang --top alnus_agg $files; tee -q -o $work/rtl_ports.txt portlist alnus_agg" \
  >"$work/yosys.log" 2>&1 || { tail -5 "$work/yosys.log"; fail "yosys could not list the RTL ports"; }

# M7 track grid of the routed database
rm -f "$work/m7_grid.txt"
HANDOFF_GRID="$work/m7_grid.txt" openroad -no_init -threads 2 -exit "$here/m7_grid.tcl" >"$work/m7_grid.log" 2>&1 \
  || { tail -5 "$work/m7_grid.log"; fail "no M7 track grid from $HANDOFF_ODB"; }

python3 "$here/check_views.py" "$views" "$work/rtl_ports.txt" "$work/m7_grid.txt" "$project/constraints"
