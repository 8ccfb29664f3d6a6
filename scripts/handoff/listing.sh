#!/usr/bin/env bash
set -euo pipefail

views=${1:?views folder}
database=$(realpath "${2:?routed database}")
cd "$views"

describe() {
  case "$1" in
    alnus_agg.gds) echo "layout, copy of the flow's final GDS" ;;
    alnus_agg.lef) echo "abstract: pins, VDD and VSS on M8 and M9, obstructions on M1 to M7 with every reserved M7 track free" ;;
    alnus_agg.v) echo "gate-level netlist without supply pins and without physical-only cells" ;;
    alnus_agg_pg.v) echo "gate-level netlist with supply pins and every cell" ;;
    alnus_agg_*.spef) echo "parasitics of the routed layout at ${1:10:2}" ;;
    alnus_agg_func_*.lib) echo "timing model, func at ${1:15:2}" ;;
    alnus_agg_scan_shift_*.lib) echo "timing model, scan_shift at ${1:21:2}" ;;
    func.sdc | scan_shift.sdc) echo "constraints of the mode ${1%.sdc}" ;;
    alnus_agg_scan_chains.csv) echo "scan chains: ports, length, clock domains, lockup latches, end flops" ;;
    alnus_agg_scan_cells.csv) echo "scan chains: every cell in shift order" ;;
    *) echo "" ;;
  esac
}

echo "views of $database, written $(date -u +%Y-%m-%dT%H:%MZ)"
echo
printf "%-34s %12s  %s\n" file bytes view
for file in alnus_agg.gds alnus_agg.lef alnus_agg.v alnus_agg_pg.v alnus_agg_*.spef alnus_agg_func_*.lib \
  alnus_agg_scan_shift_*.lib func.sdc scan_shift.sdc alnus_agg_scan_chains.csv alnus_agg_scan_cells.csv; do
  [[ -e "$file" ]] || { echo "listing: $file is missing" >&2; exit 1; }
  printf "%-34s %12d  %s\n" "$file" "$(stat -c %s "$file")" "$(describe "$file")"
done

# arcs by clock
echo
printf "%-34s %s\n" "timing model" "arcs by related clock pin"
for file in alnus_agg_func_*.lib alnus_agg_scan_shift_*.lib; do
  printf "%-34s %s\n" "$file" "$(grep -o 'related_pin : "[a-z_]*"' "$file" | sort | uniq -c | awk '{ printf "%s %s  ", $4, $1 }' | tr -d '"')"
done
echo
grep -h "^clock arrival:" logs/func_*.log logs/scan_shift_*.log || { echo "listing: no clock arrival in the model logs" >&2; exit 1; }

echo
echo "The func models have no arc for a port timed on clk_ctl (the AXI4-Lite port, ctl_phase, and"
echo "scan_in and scan_out in func), because write_timing_model ties every arc to a clock defined on"
echo "a port and clk_ctl is generated inside the block. Those ports are held to the budgets of func.sdc."
echo "The models carry no derate, and give VDD and VSS as input pins without arcs. The clock arrivals"
echo "above are from the clock pin without a driving cell, as in the models. The kit's sequential"
echo "libraries are read without the condition on the clock arcs of the ICG cells, so that scan_shift"
echo "clocks the registers behind the clock gates, whose test enable it holds at 1, as sign-off does."
if cmp -s alnus_agg_SS.spef alnus_agg_TT.spef && cmp -s alnus_agg_SS.spef alnus_agg_FF.spef; then
  echo "The three SPEF files are one extraction, because the kit has one set of extraction rules."
fi
