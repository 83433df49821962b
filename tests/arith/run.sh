#!/usr/bin/env bash
# Update arithmetic tests
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
build="${BUILD_DIR:-$root/build/arith}"
vectors="${VECTORS:-$root/tests/cases/update_vectors.txt}"
random="${RANDOM_ELEMENTS:-200000}"
seed="${SEED:-1}"
mkdir -p "$build"

passed=0
failed=0

step() {
  local name="$1"
  shift
  echo "run.sh: $name"
  if "$@" > "$build/$name.log" 2>&1; then
    echo "run.sh: $name passed"
    passed=$((passed + 1))
  else
    echo "run.sh: $name FAILED, last lines of $build/$name.log:"
    tail -n 20 "$build/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# regenerate the vectors and compare them with the checked-in file
regenerate() {
  python3 "$root/tests/cases/gen_update_vectors.py" --out "$build/update_vectors.txt" &&
    cmp "$build/update_vectors.txt" "$root/tests/cases/update_vectors.txt"
}

# build a testbench and run it
simulate() {
  local top="$1"
  local list="$2"
  shift 2
  rm -rf "$build/$top"
  verilator --binary --timing -j 4 --Mdir "$build/$top" --top-module "$top" \
    -F "$here/$list" || return 1

  # the run must end on its own PASS line, not only exit 0
  "$build/$top/V$top" "$@" 2>&1 | tee "$build/$top.out"
  [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q "^$top: PASS" "$build/$top.out"
}

step vectors regenerate
step model simulate tb_arith_model model.f "+vectors=$vectors"
step datapath simulate tb_lane_datapath lane_datapath.f "+vectors=$vectors" "+random=$random" "+verilator+seed+$seed"

echo "run.sh: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"
