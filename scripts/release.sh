#!/usr/bin/env bash
set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
GOLDEN_COMMIT=202200a

# The golden image is the release 1.0 bitstream, rebuilt from its own commit with its own flow
golden_bitstream() {
  local dir=$1
  git clone --quiet --no-hardlinks "$ROOT" "$dir" &&
    git -C "$dir" checkout --quiet "$GOLDEN_COMMIT" &&
    mkdir -p "$dir/build" &&
    echo "golden $(git -C "$dir" rev-parse --short=7 HEAD) in $dir" &&
    make --no-print-directory -C "$dir" ${GOLDEN_MAKE:-bit SEED=2}
}

# Factory flash image: the update at 0, the golden image at 0x400000 and the jump table, then
# the layout check on the written file
factory_image() {
  local update=$1 golden=$2 image=$3
  python3 "${SCRIPTS:-$ROOT/scripts}/flash_image.py" --update "$update" --golden "$golden" -o "$image" &&
    python3 "${SCRIPTS:-$ROOT/scripts}/flash_image.py" --check "$image"
}

# One stage alone, for trying it on small inputs
if [ "${1:-}" = "--stage" ]; then
  stage=$2; shift 2
  case $stage in
    golden) golden_bitstream "$@"; exit $? ;;
    image)  factory_image "$@"; exit $? ;;
    *) echo "release: unknown stage $stage"; exit 2 ;;
  esac
fi

cd "$ROOT"
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "release: the working tree has uncommitted changes; commit them first"; exit 1
fi
commit=$(git rev-parse --short=7 HEAD)
work=$ROOT/build/release/$commit
rm -rf "$work"
mkdir -p "$work"
git clone --quiet --no-hardlinks "$ROOT" "$work/src"
git -C "$work/src" checkout --quiet "$commit"
cd "$work/src"
mkdir -p build
log=$work/logs
mkdir -p "$log"
echo "release $commit in $work/src"
SCRIPTS=$work/src/scripts

# DIFFERENCES FROM RELEASE 1.0
# Pins, PLL parameters and floorplan rectangles must be those of 1.0. The flash engine differs
# from 1.0 since release 2.2, which sets DONE in the clock in which the engine leaves BUSY; the
# diff is still listed in the log.
python3 scripts/release_diff.py --expect-unchanged --changed-ok flash "$GOLDEN_COMMIT" HEAD > "$log/release_diff.log" 2>&1
echo $? > "$log/release_diff.rc"
cat "$log/release_diff.log"

# SYNTHESIS
make --no-print-directory synth > "$log/synth.log" 2>&1 || { echo "release: synthesis failed"; exit 1; }

# PLACE AND ROUTE, FULL-SIZE RUNS AND NETLIST SMOKE TEST SIDE BY SIDE
# The committed seed is 1 from release 2.1 on: seed 2 of the 2.1 netlist routes for over an
# hour in router1 (runs/release_2.1.md). The other seeds get an hour each, the committed one the
# Makefile's limit.
committed=1
seeds="1 2 3 4"
for s in $seeds; do
  limit=3600
  [ "$s" = "$committed" ] && limit=5400
  ( make --no-print-directory timing SEED=$s PNR_TIMEOUT=$limit > "$log/seed$s.log" 2>&1; echo $? > "$log/seed$s.rc" ) &
done
( make --no-print-directory -C tb/top full > "$log/fullsize.log" 2>&1; echo $? > "$log/fullsize.rc" ) &
# The netlist smoke test, then the same netlist build reading the frame records in every set.
# The records run is reported and does not decide the verdict: its records are read but only
# the flow is checked, since the records post-check replays an event log that the testbench
# takes from RTL nets the netlist does not have.
( make --no-print-directory -C tb/netlist > "$log/netlist.log" 2>&1; echo $? > "$log/netlist.rc"
  python3 tb/netlist/run.py extra_netlist_records > "$log/netlist_records.log" 2>&1
  echo $? > "$log/netlist_records.rc" ) &

# The full-length flash update writes the committed seed's own bitstream
( while [ ! -f "$log/seed$committed.rc" ]; do sleep 30; done
  make --no-print-directory bit SEED=$committed > "$log/bit.log" 2>&1
  echo $? > "$log/bit.rc"
  [ "$(cat "$log/bit.rc")" = 0 ] &&
  bit=$(readlink -f "$(ls build/pnr/*/seed$committed/ofs_top.bit | head -n 1)") &&
  make --no-print-directory -C tb/unit/flash full FULL_BIT="$bit" > "$log/flash.log" 2>&1
  echo $? > "$log/flash.rc" ) &

# GOLDEN IMAGE AND FACTORY FLASH IMAGE
( golden_bitstream "$work/golden" > "$log/golden.log" 2>&1; echo $? > "$log/golden.rc" ) &
( while [ ! -f "$log/bit.rc" ] || [ ! -f "$log/golden.rc" ]; do sleep 30; done
  [ "$(cat "$log/bit.rc")" = 0 ] && [ "$(cat "$log/golden.rc")" = 0 ] &&
  update=$(readlink -f "$(ls build/pnr/*/seed$committed/ofs_top.bit | head -n 1)") &&
  golden=$(readlink -f "$(ls "$work"/golden/build/pnr/*/seed2/ofs_top.bit | head -n 1)") &&
  factory_image "$update" "$golden" "$work/factory.bin" > "$log/image.log" 2>&1
  echo $? > "$log/image.rc" ) &
wait

# CLOCK CROSSINGS OF THE COMMITTED SEED
python3 scripts/crossings.py "$(ls -d build/pnr/*/seed$committed | head -n 1)" > "$log/crossings.log" 2>&1
echo $? > "$log/crossings.rc"

# VERDICT
status=0
met=0
for s in $seeds; do
  rc=$(cat "$log/seed$s.rc" 2>/dev/null || echo 1)
  echo "seed $s: $([ "$rc" = 0 ] && echo met || echo MISSED)"
  sed -n '/^clock/,/^hold/p' "$log/seed$s.log" | grep -E "^(clk_proc|clk_mem|hold)" | cut -c1-72 | sed 's/^/    /'
  [ "$rc" = 0 ] && [ "$s" != "$committed" ] && met=$((met + 1))
done
[ "$(cat "$log/seed$committed.rc" 2>/dev/null)" = 0 ] || { echo "release: the committed seed $committed misses"; status=1; }
[ "$met" -ge 1 ] || { echo "release: no other seed meets every clock"; status=1; }
for run in release_diff crossings fullsize netlist flash golden image; do
  rc=$(cat "$log/$run.rc" 2>/dev/null || echo 1)
  echo "$run: $([ "$rc" = 0 ] && echo PASS || echo FAIL)"
  [ "$rc" = 0 ] || status=1
done
echo "netlist_records (reported, not decisive): $([ "$(cat "$log/netlist_records.rc" 2>/dev/null)" = 0 ] && echo PASS || echo FAIL)"
grep -hE "^(PASS|FAIL) " "$log/fullsize.log" "$log/netlist_records.log" | sed 's/^/    /'
grep -hE "^(FAIL|crossings)" "$log/crossings.log" | sed 's/^/    /'
grep -h "^flash_image" "$log/image.log" 2>/dev/null | sed 's/^/    /'
echo "release $commit: $([ $status = 0 ] && echo PASS || echo FAIL) (logs in $log)"
exit $status
