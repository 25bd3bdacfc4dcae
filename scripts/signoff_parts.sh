#!/bin/bash
# Runs the parts of make signoff after the build, in chains side by side: each argument after the
# first two is one chain, a list of make targets run one after another. Every part runs even when
# one before it failed. The result lines come out in the order of the chains, and the last line
# counts them; the exit status is 1 if any part failed.
# usage: signoff_parts.sh LOGDIR DATABASE "part part ..." ["part ..." ...]
set -u
logs=$1
database=$2
shift 2
mkdir -p "$logs"
rm -f "$logs"/chain*.out

chain() {
  local part start
  for part in $1; do
    start=$(date +%s)
    if make --no-print-directory "$part" SCAN_DATABASE="$database" > "$logs/$part.log" 2>&1; then
      echo "signoff: $part pass ($(( $(date +%s) - start )) s)"
    else
      echo "signoff: $part FAIL ($(( $(date +%s) - start )) s), see $logs/$part.log"
    fi
  done
}

index=0
pids=()
for parts in "$@"; do
  index=$((index + 1))
  chain "$parts" > "$logs/chain$index.out" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

expected=0
for parts in "$@"; do
  expected=$((expected + $(wc -w <<< "$parts")))
done
results=$(for index in $(seq 1 $#); do cat "$logs/chain$index.out"; done)
echo "$results"
passed=$(grep -c '^signoff: .* pass (' <<< "$results")
failed=$(grep -c '^signoff: .* FAIL (' <<< "$results")
# a part with no result line (a chain killed or crashed) counts as failed
missing=$((expected - passed - failed))
if [ "$missing" -ne 0 ]; then
  echo "signoff: $missing parts gave no result"
  failed=$((failed + missing))
fi
[ -f "$logs/signoff-command.log" ] && tail -1 "$logs/signoff-command.log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
