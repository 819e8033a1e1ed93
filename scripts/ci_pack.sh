#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
if [ $# -lt 2 ]; then
  echo "usage: scripts/ci_pack.sh \"<nextpnr options>\" SEED..."; exit 2
fi
flags=$1; shift
log_dir=${CI_PACK_LOGS:-build/ci}
mkdir -p "$log_dir"

# The seeds share one netlist, built before they start
make --no-print-directory synth || exit 1

# Each run gets its own process group, so the runs still going when one has packed can be
# stopped with their nextpnr, and so can all of them when this script is stopped.
seeds=("$@")
pids=()
stop_all() {
  for pid in "${pids[@]}"; do
    [ -n "$pid" ] && kill -- -"$pid" 2> /dev/null
  done
}
trap stop_all EXIT
trap 'exit 143' TERM INT

for seed in "${seeds[@]}"; do
  setsid -w make --no-print-directory ci-pack SEED="$seed" PNR_FLAGS="$flags" > "$log_dir/pack_seed$seed.log" 2>&1 &
  pids+=("$!")
done

# FIRST TO PACK
while :; do
  running=0
  for i in "${!pids[@]}"; do
    pid=${pids[$i]}
    [ -z "$pid" ] && continue
    if kill -0 "$pid" 2> /dev/null; then
      running=1
      continue
    fi
    wait "$pid"
    rc=$?
    pids[$i]=""
    echo "ci_pack: seed ${seeds[$i]} ended with exit code $rc after $SECONDS s"
    if [ "$rc" = 0 ]; then
      cat "$log_dir/pack_seed${seeds[$i]}.log"
      echo "ci_pack: PASS, seed ${seeds[$i]} packed; the other seeds are stopped"
      exit 0
    fi
  done
  [ "$running" = 0 ] && break
  sleep 5
done

for seed in "${seeds[@]}"; do
  echo "ci_pack: seed $seed"
  tail -5 "$log_dir/pack_seed$seed.log"
done
echo "ci_pack: FAIL, no seed packed"
exit 1
