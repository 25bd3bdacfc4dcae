#!/usr/bin/env bash
# usage: scan_shift.sh OUT_DIR [DATABASE] [CHAIN_REPORT]
# exit 0 when every chain shifts the pattern at its reported length, 1 when one does not, 2 when the check could not run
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
rm -f "$out"/sfb_bridge_scan.v "$out"/scan.vvp "$out"/*.log

# chain lengths
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v chain=$chain '$1 == "chain" && $2 == chain && $5 == "flops" { print $6 }' "$report")
  [[ "$length" =~ ^[0-9]+$ ]] || cannot_run "no length for chain $chain in $report"
  lengths+=("+length$chain=$length")
done
echo "SCAN chain lengths from the report: ${lengths[*]//+length/}"

# The lockup latch is open while the launching clock is low and the next domain captures at the
# following rising edge, so it adds no cycle to the chain.
lockups=$(grep -c ' scan_lockup_[0-9]* ' "$report")
echo "SCAN $lockups lockup latches in the report"

# netlist
cat > "$out/write_netlist.tcl" <<EOF
read_db {$database}
write_verilog {$out/sfb_bridge_scan.v}
EOF
timeout 300 openroad -no_init -no_splash -exit -threads 4 "$out/write_netlist.tcl" \
  > "$out/openroad.log" 2>&1 \
  || cannot_run "openroad failed, see $out/openroad.log"
[ -s "$out/sfb_bridge_scan.v" ] || cannot_run "no netlist written, see $out/openroad.log"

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

# The kit's flops and latches switch Q in zero time, so in Icarus a flop whose clock passes a
# gate or buffer can take the bit that a flop on the direct clock has just launched. A copy of the
# cells outside the repository gives every Q and Q_N 100 ps, longer than any delta race.
mkdir -p "$out/models"
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cells" > "$out/models/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$out/models/sg13g2_stdcell.v")
[ "$delayed" -gt 0 ] || cannot_run "no Q output found to delay in $cells"
models+=("$out/models/sg13g2_stdcell.v")

# simulation
# the testbench goes first so that its timescale also covers the netlist
iverilog -g2012 -DFUNCTIONAL -s sfb_scan_shift_tb -o "$out/scan.vvp" \
  "$root/tests/scan/sfb_scan_shift_tb.v" "$out/sfb_bridge_scan.v" "${models[@]}" \
  > "$out/iverilog.log" 2>&1 \
  || cannot_run "iverilog failed, see $out/iverilog.log"

timeout 600 vvp -n "$out/scan.vvp" "${lengths[@]}" > "$out/sim.log" 2>&1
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
