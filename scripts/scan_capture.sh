#!/usr/bin/env bash
# usage: scan_capture.sh OUT_DIR [DATABASE] [CHAIN_REPORT]
# exit 0 when every clock gate holds its bank closed and clocks it open in a capture cycle, 1 when
# one does not, 2 when the check could not run
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?output directory}
database=${2:-$root/build/flow/9_scan_stitch.odb}
report=${3:-$root/build/flow/reports/scan_chains.txt}

cannot_run() {
  echo "SCAN ERROR $*"
  exit 2
}

for tool in openroad iverilog vvp jq timeout; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT is not set"
[ -f "$database" ] || cannot_run "missing $database"
[ -f "$report" ] || cannot_run "missing $report"

mkdir -p "$out"
rm -f "$out"/sfb_bridge_scan.v "$out"/*.vh "$out"/capture.vvp "$out"/*.log

# chain lengths
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v chain=$chain '$1 == "chain" && $2 == chain && $5 == "flops" { print $6 }' "$report")
  [[ "$length" =~ ^[0-9]+$ ]] || cannot_run "no length for chain $chain in $report"
  lengths+=("+length$chain=$length")
done
echo "SCAN chain lengths from the report: ${lengths[*]//+length/}"

# netlist and the banks behind the clock gates
SCAN_DATABASE=$database SCAN_REPORT=$report SCAN_NETLIST=$out/sfb_bridge_scan.v \
SCAN_BANKS=$out \
  timeout 300 openroad -no_init -no_splash -exit -threads 4 "$root/scripts/scan_capture_banks.tcl" \
  > "$out/openroad.log" 2>&1 \
  || cannot_run "openroad failed, see $out/openroad.log"
[ -s "$out/sfb_bridge_scan.v" ] || cannot_run "no netlist written, see $out/openroad.log"
for file in scan_capture_sizes.vh scan_capture_banks.vh; do
  [ -s "$out/$file" ] || cannot_run "no $file written, see $out/openroad.log"
done
sed -n 's/^scan_capture: /SCAN /p' "$out/openroad.log"

# kit models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for macro in $(jq -r '.macros[]' "$root/design.json"); do
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
for file in "${models[@]}" "$cells"; do
  [ -f "$file" ] || cannot_run "missing $file"
done

# Q and Q_N get 100 ps in a copy of the cells, against delta races between direct and gated
# clocks (as in the shift test).
mkdir -p "$out/models"
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cells" > "$out/models/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$out/models/sg13g2_stdcell.v")
[ "$delayed" -gt 0 ] || cannot_run "no Q output found to delay in $cells"
models+=("$out/models/sg13g2_stdcell.v")

# simulation
# the testbench goes first so that its timescale also covers the netlist
iverilog -g2012 -DFUNCTIONAL -s sfb_scan_capture_tb -I "$out" -o "$out/capture.vvp" \
  "$root/tests/scan/sfb_scan_capture_tb.v" "$out/sfb_bridge_scan.v" "${models[@]}" \
  > "$out/iverilog.log" 2>&1 \
  || cannot_run "iverilog failed, see $out/iverilog.log"

timeout 600 vvp -n "$out/capture.vvp" "${lengths[@]}" > "$out/sim.log" 2>&1
status=$?
grep "^SCAN" "$out/sim.log"

if [ $status -eq 0 ] && [ "$(grep '^SCAN' "$out/sim.log" | tail -n 1)" = "SCAN PASS" ] \
   && ! grep -q "^SCAN FAIL" "$out/sim.log"; then
  exit 0
fi
if grep -q "^SCAN FAIL" "$out/sim.log"; then
  exit 1
fi
cannot_run "simulation ended without a verdict (status $status), see $out/sim.log"
