#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every run
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/tb
threads=4
runs=(
  "+test=workload"
  "+test=latency"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=ordering"
  "+test=axi"
  "+test=flush"
  "+test=commit"
  "+test=ring"
  "+test=starve"
  "+test=random +seed=3"
)

# The clock gate wrapper instantiates the kit's cell, so its model is read
# from the platform at build time.
kit_cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$kit_cells" ]; then
  echo "bench: kit cell models not found at $kit_cells"
  exit 1
fi
command -v verilator > /dev/null || { echo "bench: verilator not found"; exit 1; }

# compile, package first
rtl=(rtl/emc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/emc_pkg.sv ] || rtl+=("$file")
done
mkdir -p "$build"
echo "bench: building in $build"
if ! verilator --binary --timing -j "$threads" --top-module emc_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/obj" \
    "${rtl[@]}" -f tb/emc_tb.f "$kit_cells" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "bench: build failed"
  exit 1
fi

# run each entry as sign-off does, with the clock period last
passed=0
failed=0
start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Vemc_tb" $entry +period_ns=1 > "$log" 2>&1
  code=$?
  seconds=$(awk -v a="$run_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' -e 'Assertion failed' "$log"; then
    printf 'bench: %-22s pass  %6.2f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | grep -v ' cycles ' | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    printf 'bench: %-22s FAIL  %6.2f s  (exit %d, log %s)\n' "$name" "$seconds" "$code" "$log"
    grep -e '^ERROR' -e '%Error' -e 'BENCH FAIL' "$log" | head -5 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
total=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
printf 'bench: all runs took %.1f s, sign-off allows 40 s\n' "$total"
if awk -v t="$total" 'BEGIN { exit !(t > 40) }'; then
  echo "bench: the runs together exceed 40 s"
  failed=$((failed + 1))
fi
echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ]
