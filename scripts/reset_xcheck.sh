#!/usr/bin/env bash
# usage: reset_xcheck.sh OUT_DIR [RTL_FILE REPLACEMENT]
# exit 0 when every control output is known after reset, 1 when one is not, 2 when the check could not run
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?output directory}
swap_from=${2:-}
swap_to=${3:-}

cannot_run() {
  echo "XCHECK ERROR $*"
  exit 2
}

for tool in yosys iverilog vvp jq timeout; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT is not set"

mkdir -p "$out"
rm -f "$out"/sfb_bridge_flat.v "$out"/xcheck.vvp "$out"/*.log

# source list
cd "$root"
files=()
for file in $(jq -r '.files[]' design.json); do
  if [ -n "$swap_from" ] && [ "$file" = "$swap_from" ]; then
    file=$swap_to
    swapped=1
  fi
  [ -f "$file" ] || cannot_run "missing $file"
  files+=("$root/$file")
done
if [ -n "$swap_from" ] && [ -z "${swapped:-}" ]; then
  cannot_run "$swap_from is not in the design"
fi

# kit libraries and models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros=$(jq -r '.macros[]' design.json)
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
models=()
for macro in $macros; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
         "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for file in "${libs[@]}" "${models[@]}"; do
  [ -f "$file" ] || cannot_run "missing $file"
done

# flat verilog of the rtl
# Icarus rejects some of the SystemVerilog (enum assignments from a ternary), so the RTL is
# elaborated by slang and written back as plain Verilog. Only proc, flatten and bwmuxmap run (the
# Verilog writer has no form for $bwmux), so no
# optimisation can turn an unknown into a known value. The liberty files keep the macros and
# cells as black boxes, to be filled by the kit models in simulation.
read_libs=""
for lib in "${libs[@]}"; do
  read_libs+="read_liberty -lib $lib; "
done
timeout 300 yosys -m slang -q -l "$out/yosys.log" -p "$read_libs
  read_slang -j 1 --top sfb_bridge ${files[*]};
  hierarchy -top sfb_bridge;
  proc;
  flatten;
  bwmuxmap;
  opt_clean;
  write_verilog -noattr $out/sfb_bridge_flat.v" > /dev/null 2>&1 \
  || cannot_run "yosys failed, see $out/yosys.log"

# simulation
# the testbench goes first so that its timescale also covers the netlist
iverilog -g2012 -DFUNCTIONAL -s sfb_reset_xcheck_tb -o "$out/xcheck.vvp" \
  "$root/tests/xcheck/sfb_reset_xcheck_tb.v" "$out/sfb_bridge_flat.v" "${models[@]}" \
  > "$out/iverilog.log" 2>&1 \
  || cannot_run "iverilog failed, see $out/iverilog.log"

timeout 120 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
grep "^XCHECK" "$out/sim.log"

if [ $status -eq 0 ] && [ "$(grep '^XCHECK' "$out/sim.log" | tail -n 1)" = "XCHECK PASS" ] \
   && ! grep -q "^XCHECK FAIL" "$out/sim.log"; then
  exit 0
fi
if grep -q "^XCHECK FAIL" "$out/sim.log"; then
  exit 1
fi
cannot_run "simulation ended without a verdict (status $status), see $out/sim.log"
