#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
names=()

# Every check runs in the background with its own log and exit code. Tests run at lower
# priority than the two longest paths, implementation and the top-level coverage run. A check
# started with AFTER set waits for that check and fails without running if it failed, and its
# time includes the wait. Every check is stopped after LIMIT seconds (default 3000) with its
# whole process group and then fails as timed out, so a hung tool cannot hold CI past its
# limit.
start() {
  local name=$1; shift
  local after=${AFTER:-}
  names+=("$name")
  ( began=$SECONDS
    if [ -n "$after" ]; then
      until [ -s "$log_dir/$after.rc" ]; do sleep 2; done
      read -r after_rc _ < "$log_dir/$after.rc"
      if [ "$after_rc" != 0 ]; then
        echo "not run: $after failed" > "$log_dir/$name.log"
        echo "1 $((SECONDS - began))" > "$log_dir/$name.rc"
        exit
      fi
    fi
    timeout --kill-after=30 "${LIMIT:-3000}" nice -n "${NICE:-5}" "$@" > "$log_dir/$name.log" 2>&1
    rc=$?
    [ "$rc" = 124 ] && echo "timed out after ${LIMIT:-3000} s" >> "$log_dir/$name.log"
    echo "$rc $((SECONDS - began))" > "$log_dir/$name.rc" ) &
}

for tool in yosys nextpnr-ecp5 ecppack verilator iverilog verilator_coverage sby; do
  start "tool-$tool" sh -c "command -v $tool"
done

# LONGEST PATHS
# The coverage build and then tb_recovery_persist are the longest path, so coverage starts first
# and at the priority of implementation.
NICE=0 start top-coverage python3 scripts/coverage.py --jobs 12
# Synthesis runs once. Packing and the netlist testbench compile both start from its netlist, and
# the compile catches a testbench probe that the netlist shell does not provide.
NICE=0 start synth make --no-print-directory synth
# The pack check's nextpnr options are set here (the Makefile's ci-pack default otherwise).
# router1 without timing-driven placement and routing: router2 did not converge on the 2.1
# placement, nor on that of 2.3 (runs/ci_clean_checkout.md). router1's run time varies by
# seed more than threefold, and seed 1 alone did not route within 90 minutes on 2.3, so seeds
# 1 and 2 run side by side and the first to pack passes the check.
CI_PNR_FLAGS="--timing-allow-fail --no-tmdriv"
LIMIT=5400 AFTER=synth NICE=0 start implementation scripts/ci_pack.sh "$CI_PNR_FLAGS" 1 2
AFTER=synth start netlist-compile make --no-print-directory -C tb/netlist compile

# TESTS
start lint         make --no-print-directory lint
start model-test   python3 -m unittest discover -s tests -p 'test_*.py'
# The accuracy run has a 180 s wall-clock budget, so it keeps full priority beside the coverage build.
NICE=0 start accuracy python3 -m model.accuracy --report build/ci/accuracy.md
for unit in common chain delay flow host health sdram flash imu derot; do
  start "unit-$unit" make --no-print-directory -C "tb/unit/$unit"
done
start tb-selftest  make --no-print-directory -C tb/top selftest
start pins         make --no-print-directory pins
start release-checks make --no-print-directory release-checks
start fourstate    make --no-print-directory -C tb/fourstate
start formal       make --no-print-directory -C tb/formal/flow_buffer
start planted      python3 scripts/planted_bugs.py run --jobs 4 --timeout 2400
wait

# RESULTS
passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  if [ -f "$log_dir/$name.rc" ]; then read -r rc seconds < "$log_dir/$name.rc"; else rc=1; seconds=0; fi
  if [ "$rc" = 0 ]; then
    passed=$((passed + 1)); echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1)); failures+=("$name"); echo "FAIL $name ($seconds s)"
    tail -15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
done
grep -E "^(clock|TRELLIS|DP16KD|MULT18X18D|hold|nextpnr)" "$log_dir/implementation.log" | sed 's/^/    /'

for name in "${failures[@]}"; do echo "failed: $name"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
